# Correlator bank layout settings

# Design
export DESIGN_NAME = rsp_bank
export DESIGN_NICKNAME = rsp_bank
export PLATFORM = ihp-sg13g2

export BANK_FLOW_DIR := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
export REPOSITORY_DIR := $(abspath $(BANK_FLOW_DIR)/../..)
export SDC_FILE = $(REPOSITORY_DIR)/constraints/rsp_bank.sdc

export SRAM_NAME = RM_IHPSG13_2P_256x32_c2_bm_bist
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
export ADDITIONAL_LEFS = $(SRAM_DIR)/lef/$(SRAM_NAME).lef
export ADDITIONAL_GDS = $(SRAM_DIR)/gds/$(SRAM_NAME).gds
export ADDITIONAL_SLOW_LIBS = $(SRAM_DIR)/lib/$(SRAM_NAME)_slow_1p08V_125C.lib
export ADDITIONAL_FAST_LIBS = $(SRAM_DIR)/lib/$(SRAM_NAME)_fast_1p32V_m55C.lib
export ADDITIONAL_TYP_LIBS = $(SRAM_DIR)/lib/$(SRAM_NAME)_typ_1p20V_25C.lib

# Time every stage at the slow and the fast corner, SRAMs included.
export CORNERS = slow fast
export LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(ADDITIONAL_SLOW_LIBS)

export DONT_USE_CELLS = sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2
export SKIP_REPORT_METRICS = 1

# Estimates take each corner's layer and wire RC, fitted to the extraction of release 1.2's
# routed bank. Extraction uses the kit's rules with sign-off's corner capacitance, maximum
# at slow and minimum at fast, and the technology's cut resistance.
export LAYER_PARASITICS_FILE = $(REPOSITORY_DIR)/flow/parasitics/set_rc.tcl
export LAYER_RC_FILE = $(BANK_FLOW_DIR)/layer_rc.tcl
export RC_SCALE_SLOW = 1.12
export RC_SCALE_FAST = 0.88

# Floorplan
export PRE_FLOORPLAN_TCL = $(BANK_FLOW_DIR)/floorplan.tcl
export POST_FLOORPLAN_TCL = $(BANK_FLOW_DIR)/scan_swap.tcl
export REMOVE_ABC_BUFFERS = 1
export MACRO_PLACEMENT_TCL = $(BANK_FLOW_DIR)/macros.tcl
export MACRO_PLACE_HALO = 4 4
export TAPCELL_TCL = $(BANK_FLOW_DIR)/tapcell.tcl
# Spare cell groups on a staggered lattice of 6 rows, 7 and 6 groups long (doc/plan.rst, Spare cells)
export SPARE_ROWS = 6
export SPARE_COLUMNS = 7
export SPARE_FLOP_CELL = sg13g2_sdfrbpq_1
export SPARE_PIN_KEEPOUT = 30
export PDN_TCL = $(BANK_FLOW_DIR)/pdn.tcl
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
export MAKE_TRACKS = $(BANK_FLOW_DIR)/tracks.tcl

# Placement
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(BANK_FLOW_DIR)/scan_stitch.tcl
export PRE_IO_PLACEMENT_TCL = $(BANK_FLOW_DIR)/pins.tcl
export IO_PLACER_H = Metal3
export IO_PLACER_V = Metal4
export PLACE_DENSITY = 0.60
export GPL_TIMING_DRIVEN = 0
export GPL_ROUTABILITY_DRIVEN = 1

# Floorplan targets, read by the floorplan check
export TARGET_UTILIZATION = 52
export PDN_LAYERS = Metal1 Metal5 TopMetal1
export PINS_NORTH = *
export PINS_WEST =
export PINS_EAST =
export PINS_SOUTH =
export SCAN_CHAINS = 4
export SCAN_LOCKUP_CELL = sg13g2_dllrq_1

# Clock tree
# Leaves of eight at most keep to the library's fanout limit of 8.
export CTS_ARGS = -sink_clustering_size 8 -sink_clustering_max_diameter 60 -max_skew 0.15
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(BANK_FLOW_DIR)/cts_repair.tcl
export BANK_SDC_FILE = $(SDC_FILE)
# The placement estimate reads near-critical data paths at most this much shorter than
# sign-off in 99 of 100 cases.
export SETUP_SLACK_MARGIN = 0.13
# Hold into the SRAMs' address and data pins needs 0.1 ns in hand at sign-off.
export HOLD_SLACK_MARGIN = 0.1

# Routing
# Layer shares are set just before global routing, so that placement keeps the platform's.
export PRE_GLOBAL_ROUTE_TCL = $(BANK_FLOW_DIR)/global_route.tcl
export MAX_REPAIR_ANTENNAS_ITER_GRT = 5
export MAX_REPAIR_ANTENNAS_ITER_DRT = 5
# Plain fill cells only, because decap cells break rule M1.b.
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8
