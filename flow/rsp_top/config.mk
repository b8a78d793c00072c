# rsp_top flow settings

PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
TOP_FLOW_DIR := $(PROJECT_DIR)/flow/rsp_top

# Design
export DESIGN_NAME = rsp_top
export DESIGN_NICKNAME = rsp_top
export PLATFORM = ihp-sg13g2

# Sources and constraints
# The bank's sources are read for its ports only, since it stays a black box.
export VERILOG_FILES = $(PROJECT_DIR)/rtl/rsp_pkg.sv \
  $(filter-out $(PROJECT_DIR)/rtl/rsp_pkg.sv,$(sort $(wildcard $(PROJECT_DIR)/rtl/*.sv)))
export SYNTH_HDL_FRONTEND = slang
export SYNTH_BLACKBOXES = rsp_bank
export SDC_FILE = $(PROJECT_DIR)/constraints/rsp_top.func.sdc
export TOP_FUNC_SDC = $(PROJECT_DIR)/constraints/rsp_top.func.sdc
export TOP_SHIFT_SDC = $(PROJECT_DIR)/constraints/rsp_top.shift.sdc

# Hardened bank and profile SRAMs
export BANK_ABSTRACT_DIR ?= $(PROJECT_DIR)/build/rsp_bank/abstract
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
PROFILE_SRAM = RM_IHPSG13_1P_256x64_c2_bm_bist
export ADDITIONAL_LEFS = $(BANK_ABSTRACT_DIR)/rsp_bank.lef $(SRAM_DIR)/lef/$(PROFILE_SRAM).lef
# Synthesis can run before the bank's views exist, with the bank as a black box.
export ADDITIONAL_SLOW_LIBS = $(SRAM_DIR)/lib/$(PROFILE_SRAM)_slow_1p08V_125C.lib $(wildcard $(BANK_ABSTRACT_DIR)/rsp_bank_slow.lib)
export ADDITIONAL_FAST_LIBS = $(SRAM_DIR)/lib/$(PROFILE_SRAM)_fast_1p32V_m55C.lib $(wildcard $(BANK_ABSTRACT_DIR)/rsp_bank_fast.lib)
export CORNERS = slow fast
export LIB_FILES = $(SLOW_LIB_FILES)

# Floorplan
# The outline holds the four bank dies and the top's content at 54%, 1.6:1. The channel
# between the bank columns is what the width leaves, at most 40 um, and at least what the
# south ports need on 70% of the vertical layers' tracks (Metal2 keeps that much after its
# global-route adjustment).
export TOP_ASPECT_RATIO = 1.6
export CORE_MARGIN = 20.16
export TARGET_UTILIZATION = 54
export CHANNEL_MOST = 40
export CHANNEL_TRACK_SHARE = 0.7
export HARDENED_BLOCKS = rsp_bank
export PRE_FLOORPLAN_TCL = $(TOP_FLOW_DIR)/outline.tcl
export POST_FLOORPLAN_TCL = $(TOP_FLOW_DIR)/scan_replace.tcl
export MAKE_TRACKS = $(TOP_FLOW_DIR)/tracks.tcl

# Macro placement
export MACRO_PLACEMENT_TCL = $(TOP_FLOW_DIR)/macro_place.tcl
export MACRO_PLACE_HALO = 20 20
export PROFILE_CHANNEL = 140
export PROFILE_EAST_GAP = 20
# The gap between the SRAM columns lies over the eastern banks' pins, so that their buses
# reach the band vertically between the SRAMs, which block Metal2 to Metal4.
export PROFILE_COLUMN_GAP = 200
export TAPCELL_TCL = $(TOP_FLOW_DIR)/tapcell.tcl
# Rows stay in the SRAM column gap this far from each bank edge, for the drivers of the
# eastern banks' clock pins (doc/plan.rst, Clock entry).
export CLOCK_ENTRY_STRIP = 50
export BANK_EDGE_HALO = 6
# Spare cell groups on a staggered lattice of 4 rows, 10 and 9 groups long (doc/plan.rst, Spare cells)
export SPARE_ROWS = 4
export SPARE_COLUMNS = 10
export SPARE_FLOP_CELL = sg13g2_sdfrbpq_1
export SPARE_PIN_KEEPOUT = 30

# Power grid
export PDN_TCL = $(TOP_FLOW_DIR)/pdn.tcl
export PDN_LAYERS = Metal1 Metal5 TopMetal1 TopMetal2

# Pins
export PINS_WEST = smp_valid smp_data* clk_smp rst_smp_n
export PINS_EAST = cmd_* res_* prf_* clk_core rst_core_n clk_fab rst_fab_n
export PINS_SOUTH = ring_* clk_ring rst_ring_n scan_*
export PINS_NORTH =
export PRE_IO_PLACEMENT_TCL = $(TOP_FLOW_DIR)/pins.tcl
export IO_PLACER_H = Metal3
export IO_PLACER_V = Metal2 Metal4
export PLACE_PINS_ARGS = -min_distance 1 -min_distance_in_tracks

# Scan
export SCAN_CHAINS = 16
export SCAN_LOCKUP_CELL = sg13g2_dllrq_1

# Placement
# Placement runs without timing. Timing-driven placement left 0.15 ns more setup at
# placement (run R44), but its buffers put about 15,000 um2 more than the outline counts
# ahead of the utilization measurement: 55.3% (run R46) against 54.4% without (run R47).
export GPL_TIMING_DRIVEN = 0
export GPL_ROUTABILITY_DRIVEN = 1
export PLACE_DENSITY = 0.60
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(TOP_FLOW_DIR)/scan_stitch.tcl
export POST_DETAIL_PLACE_TCL = $(TOP_FLOW_DIR)/repair_place.tcl

# Parasitics
# Estimates take each corner's layer and wire RC, fitted to the extraction of release 1.0's
# routed top. Extraction in the flow uses the kit's rules with the capacitance of sign-off's
# RC corners, maximum at slow and minimum at fast, and the technology's cut resistance.
export LAYER_PARASITICS_FILE = $(PROJECT_DIR)/flow/parasitics/set_rc.tcl
export LAYER_RC_FILE = $(TOP_FLOW_DIR)/layer_rc.tcl
export RC_SCALE_SLOW = 1.12
export RC_SCALE_FAST = 0.88
# Output capacitance limits are cut to the Liberty value over these scales: before global
# routing for the estimate's error on single nets, on the routes for what the flow's
# extraction and sign-off's differ by.
export CAP_LIMIT_SCALE = 1.15
export ROUTED_CAP_LIMIT_SCALE = 1.03

# Routing
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5

# Clock tree
# Clusters of eight keep every tree net within the library's fanout limit of 8.
# The tree is built for skew alone. Built against the data paths, it spread the top's
# registers over 0.200 ns by its own estimate, and over 0.106 ns without (run R44).
export CTS_ARGS = -sink_clustering_size 8 -max_skew 0.25 -apply_ndr none -no_timing
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(TOP_FLOW_DIR)/cts_repair.tcl
# Each profile SRAM's clock pin moves up its branch to the arrival of its capturing registers.
export PROFILE_SRAM_PATTERN = RM_IHPSG13_1P_256x64*
export PROFILE_SRAM_CLOCK_PIN = A_CLK
export HOLD_SLACK_MARGIN = 0.1
# The placement estimate reads near-critical data paths at most this much shorter than
# sign-off, in 99 of 100 cases (doc/plan.rst, Parasitics).
export SETUP_SLACK_MARGIN = 0.12
# On the routes the repair keeps sign-off's +0.10 ns target, plus the up to 0.025 ns by
# which the flow's extraction reads capture clocks late (R69), rounded up.
export ROUTED_SETUP_MARGIN = 0.13
export SCAN_BUFFER_CELL = sg13g2_buf_4
# clk_fab is padded at its port with these cells up to the clk_core insertion.
export CLOCK_PAD_CELL = sg13g2_dlygate4sd1_1
export CLOCK_PAD_BUFFER = sg13g2_buf_2
# On the routed wires each clock gate's branch and each bank whose mean arrival lies further
# than this from the top's register mean is shortened or delayed (doc/plan.rst, Clock tree).
export CLOCK_BRANCH_TOLERANCE = 0.08
export CLOCK_BALANCE_BUFFER = sg13g2_buf_8
export CLOCK_BALANCE_STRONG_BUFFER = sg13g2_buf_16
# Then the clk_fab chain's delay cells are lengthened until clk_fab's mean arrival
# reaches the clk_core mean on each corner's extraction.
export CLOCK_PAD_LONG_CELL = sg13g2_dlygate4sd2_1

# Routing
export FASTROUTE_TCL = $(TOP_FLOW_DIR)/fastroute.tcl
export PRE_GLOBAL_ROUTE_TCL = $(TOP_FLOW_DIR)/pre_global_route.tcl
export POST_GLOBAL_ROUTE_TCL = $(TOP_FLOW_DIR)/repair_antennas.tcl
export MAX_REPAIR_ANTENNAS_ITER_DRT = 3
export POST_DETAIL_ROUTE_TCL = $(PROJECT_DIR)/tools/top_route_repair.tcl

# Finishing
# Decap cells break the kit's rule M1.b, so the rows are filled with plain fill cells.
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2
export ADDITIONAL_GDS = $(SRAM_DIR)/gds/$(PROFILE_SRAM).gds $(wildcard $(BANK_ABSTRACT_DIR)/rsp_bank.gds)
