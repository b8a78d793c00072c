include = "signoff/rsp_top.limits.toml"
name = "rsp_top_eco1"
design = "eco/eco1-design.json"

# clk_fab is clk_core divided by two from the same PLL, with rising edges aligned.
related_clocks = [["clk_core", "clk_fab"]]

[files]
synth = "build/eco1/synth/1_2_yosys.v"
def = "build/eco1/final.def"
gds = "build/eco1/final.gds"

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
lef = "build/rsp_bank/abstract/rsp_bank.lef"
gds = "build/rsp_bank/abstract/rsp_bank.gds"
lib = { slow = "build/rsp_bank/abstract/rsp_bank_slow.lib", typical = "build/rsp_bank/abstract/rsp_bank_typ.lib", fast = "build/rsp_bank/abstract/rsp_bank_fast.lib" }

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
from = ["u_ingress.u_write.storage"]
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

[[extra_bench]]
top = "rsp_tb"
files = ["build/eco1/src/tb/rsp_tb_pkg.sv", "build/eco1/src/tb/rsp_tb.sv"]
plusargs = ["+test=floor_read", "+test=floor_edge", "+test=floor_below", "+test=floor_full", "+test=floor_window"]

# ECO targets, from the patch's synthesized size (build/eco1/patch/size.txt): 288 copied
# cells and 16 new flops, 123 released cells left dead, 125 released nets read by the cones.
# Repairs on the release added 25% over the synthesized cells, allowed here as well.

[[goal]]
figure = "cells_added"             # (288 + 16) x 1.25
max = 380

[[goal]]
figure = "cells_removed"           # 123 x 1.25, with the repair buffers on the dead nets
max = 154

[[goal]]
figure = "cells_resized"           # released cells keep their sizes
max = 0

[[goal]]
figure = "cells_moved"             # released cells keep their places
max = 0

[[goal]]
figure = "nets_rerouted"           # (288 + 16 + 125 + 3 x 16 + 16) x 1.25, and half again for the router's own repairs
max = 925

[frozen]
start = "build/rsp_top/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
# The removed cells are the stage's sweep list (build/eco1/stage/removed.txt), which the
# stage compares with this list.
except = [
  "u_registers.floor*", "u_search.threshold_floor*",
  "_17352_", "_17353_", "_17354_", "_17355_", "_17356_", "_17357_", "_17359_", "_17360_",
  "_17361_", "_17362_", "_17363_", "_17364_", "_17365_", "_17366_", "_17367_", "_17368_",
  "_17369_", "_17370_", "_17371_", "_17372_", "_17373_", "_17374_", "_17375_", "_22847_",
  "_22848_", "_22849_", "_22850_", "_22851_", "_22852_", "_22853_", "_22854_", "_22855_",
  "_22856_", "_22857_", "_22858_", "_22859_", "_22860_", "_22861_", "_22862_", "_22863_",
  "_22864_", "_22865_", "_22866_", "_22867_", "_22868_", "_22869_", "_22870_", "_22871_",
  "_22872_", "_22873_", "_22874_", "_22875_", "_22876_", "_22877_", "_22878_", "_22879_",
  "_22880_", "_22881_", "_22882_", "_22883_", "_22884_", "_22885_", "_22886_", "_22887_",
  "_22888_", "_22889_", "_22890_", "_22891_", "_22892_", "_22893_", "_22894_", "_22895_",
  "_22896_", "_22897_", "_22898_", "_22899_", "_22900_", "_22901_", "_22902_", "_22903_",
  "_22904_", "_22905_", "_22906_", "_22908_", "_22909_", "_22910_", "_22911_", "_22912_",
  "_22913_", "_22914_", "_22915_", "_22916_", "_22917_", "_22918_", "_22919_", "_22920_",
  "_22921_", "_22922_", "_22923_", "_22925_", "_22926_", "_22927_", "_22928_", "_22929_",
  "_22930_", "_22931_", "_22932_", "_22933_", "_22934_", "_22935_", "_22936_", "_22937_",
  "_22938_", "_22939_", "_22940_", "_22941_", "_22942_", "_22943_", "_22944_", "_22945_",
  "_22946_", "fanout2952", "fanout6831", "rebuffer4115", "rebuffer4116"
]
reason = "The sixteen new flops (u_registers.floor, u_search.threshold_floor) join leaf nets of the released clock tree as sinks. The removed cells are the gates and buffers of the replaced cones of u_search.u_peak_edge.threshold and u_registers.access_read_data[15:8], which the ECO leaves without loads and sweeps."
