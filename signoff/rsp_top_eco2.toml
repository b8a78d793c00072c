include = "signoff/rsp_top.limits.toml"
design = "eco/eco2-design.json"

# clk_fab is clk_core divided by two from the same PLL, with rising edges aligned.
related_clocks = [["clk_core", "clk_fab"]]

[files]
synth = "build/eco2/synth/rsp_top/1_2_yosys.v"
def = "build/eco2/rsp_top/final.def"
gds = "build/eco2/rsp_top/final.gds"

# Metal-only change on release 1.4's routed top, with the changed bank's views: every
# cell keeps its master and place, and the grid's top straps and their vias keep their shapes.
[frozen]
start = "build/rsp_top/final.def"
keep = ["base_layers", "placement", "clock_tree", "ports", "pins", "pin_order", "outline"]
layers = ["TopMetal1", "TopVia1", "TopMetal2", "TopVia2"]
reason = "release 1.4.1 changes the ring node's answer and the ID with spare cells, in the metal and via layers alone"

[[mode]]
name = "func"
sdc = ["constraints/rsp_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rsp_top.shift.sdc"]

# On the top's 7.9 mm2 die the kit's extra rules take over an hour, and a
# release of a block of over 10,000 cells leaves them out as well.
[decks]
extra_rules = false

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "rsp_bank"
lef = "build/eco2/rsp_bank/abstract/rsp_bank.lef"
gds = "build/eco2/rsp_bank/abstract/rsp_bank.gds"
lib = { slow = "build/eco2/rsp_bank/abstract/rsp_bank_slow.lib", typical = "build/eco2/rsp_bank/abstract/rsp_bank_typ.lib", fast = "build/eco2/rsp_bank/abstract/rsp_bank_fast.lib" }
report = "build/signoff-bank-eco2/report.json"

[[inserted]]
hold = { scan_en = 0, scan_mode = 0, "g_bank*/scan_in*" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "The scan flops, chains and lockup latches are built in the placed database, which rewires the banks' scan_in pins from the ports to lockup latches. A bank reads scan_in only while scan_en is 1, so those pins are held at 0 in the functional comparison. The RTL ties scan_out low."

[[allow]]
what = "latch"
names = ["scan_*lockup_*"]
reason = "lockup latches (sg13g2_dllrq_1) where a scan chain changes clock or enters and leaves a bank"

[[crossing]]
scheme = "synchroniser"
from = ["u_ingress.u_write.write_pointer_gray", "u_ingress.u_read.read_pointer_gray", "u_ingress.u_write.overflow_gray"]
reason = "the sample FIFO's Gray-coded pointers and overflow count, each bit through a two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_command.running"]
reason = "the round-open level enters clk_smp through a two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node.request", "u_ring_node.acknowledge", "u_ring_node.core_ready"]
reason = "the ring node's request and acknowledge handshake between clk_ring and clk_core, and the core side's ready level"

[[crossing]]
scheme = "qualified"
from = ["u_ingress.u_write.g_entry*.entry_data"]
to = ["u_broadcast.first_data", "u_broadcast.first_tag"]
reason = "FIFO words, read only below the synchronized write pointer"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.access_write", "u_ring_node.access_write_data", "u_ring_node.access_address"]
reason = "a ring request's address, direction and data, held from the request until its acknowledge returns"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.read_value", "u_ring_node.read_exists"]
to = ["u_ring_node.ring_out_data", "u_ring_node.answer_status"]
reason = "a read answer, held on clk_core until the synchronized acknowledge lets clk_ring take it"

[[crossing]]
scheme = "other"
from = ["rst_core_n", "rst_ring_n"]
to = ["g_bank[*].u_bank.rst_core_n", "g_bank[*].u_bank.rst_ring_n"]
reason = "the banks take the raw resets and release them through their own reset synchronizers, which the bank's own run checks"

[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_smp_n", "rst_fab_n", "rst_ring_n"]
modes = ["func"]
reason = "each reset port is asserted asynchronously and released through a two-flop reset synchronizer in every domain that takes it"

[[goal]]
figure = "power_mw"                # release 1.2's figure on the whole workload (R71), which power recovery must not raise
max = 96.2498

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
max = 29

[[goal]]
figure = "setup_slack_ns"          # release 1.4's +0.310 ns (R94) less 0.02 ns
min = 0.29

[[goal]]
figure = "hold_slack_ns"           # release 1.4's +0.093 ns (R94) less 0.02 ns, and the release's 0.03 ns aim
min = 0.073
