include = "signoff/rsp_bank.limits.toml"
design = "eco/eco2-bank.json"

[files]
synth = "build/eco2/synth/rsp_bank/rsp_bank.v"
def = "build/eco2/rsp_bank/final.def"
gds = "build/eco2/rsp_bank/final.gds"

# Metal-only change on release 1.4's routed bank: every cell keeps its master and
# place, and the grid's top straps and their vias keep their shapes.
[frozen]
start = "build/rsp_bank/final.def"
keep = ["base_layers", "placement", "clock_tree", "ports", "pins", "pin_order", "outline"]
layers = ["TopMetal1", "TopVia1"]
reason = "release 1.4.1 changes the ring node's answer with spare cells, in the metal and via layers alone"

[[mode]]
name = "func"
sdc = ["constraints/rsp_bank.sdc"]
vars = { SIGNOFF_MODE = "func" }

[[mode]]
name = "shift"
sdc = ["constraints/rsp_bank.sdc"]
vars = { SIGNOFF_MODE = "shift" }

[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 4.28568]
output_ns = [0.0, 4.28568]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 16.0]
output_ns = [0.0, 16.0]
driver = "sg13g2_buf_4"
load_ff = 20

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[timing.port]]
name = ["ring_*"]
modes = ["func"]
input_ns = [0.0, 16.0]
output_ns = [0.0, 16.0]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan chains are swapped in and stitched by location after the floorplan, and scan_en selects them"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain changes clock, open while the launching clock is low"

[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_ring_n"]
modes = ["func"]
reason = "each reset port is released through its own two-flop reset synchronizer"

[[crossing]]
scheme = "other"
from = ["rst_core_n", "rst_ring_n"]
modes = ["shift"]
reason = "in shift scan_mode bypasses the reset synchronizers, so every reset follows its port from the tester"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node.request"]
reason = "ring request into clk_core through a two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node.acknowledge", "u_ring_node.core_ready"]
reason = "acknowledge and core state into clk_ring through two-flop synchronizers"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.request_data", "u_ring_node.request_write", "u_ring_node.request_address"]
reason = "the request word is held on the ring side until the core side has seen the synchronized request and acknowledged it"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[allow]]
what = "unread_input"
names = ["slot_data[19]"]
reason = "the top bit of the symbol count N only matters for N = 1,024, and the fold counts N - 1 in ten bits, so it never changes the count"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.read_value", "u_ring_node.read_exists"]
reason = "the read word is captured before the acknowledge rises and held until the next request, and the ring side takes it only after the synchronized acknowledge"

[[goal]]
figure = "power_mw"                # release 1.2's figure on the whole workload (R71), which power recovery must not raise
max = 18.7156

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"           # the nets that the patch connects, as the plan counts them
max = 17

[[goal]]
figure = "setup_slack_ns"          # release 1.4's +0.478 ns (R94) less 0.02 ns
min = 0.458

[[goal]]
figure = "hold_slack_ns"           # release 1.4's +0.049 ns (R94) less 0.02 ns, and the release's 0.03 ns aim
min = 0.03
