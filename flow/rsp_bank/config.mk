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

# Time placement and repair at the slow corner.
export LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(ADDITIONAL_SLOW_LIBS)

export DONT_USE_CELLS = sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2
export SKIP_REPORT_METRICS = 1

# Floorplan
export PRE_FLOORPLAN_TCL = $(BANK_FLOW_DIR)/floorplan.tcl
export POST_FLOORPLAN_TCL = $(BANK_FLOW_DIR)/scan_swap.tcl
export REMOVE_ABC_BUFFERS = 1
export MACRO_PLACEMENT_TCL = $(BANK_FLOW_DIR)/macros.tcl
export MACRO_PLACE_HALO = 4 4
export TAPCELL_TCL = $(BANK_FLOW_DIR)/tapcell.tcl
export PDN_TCL = $(BANK_FLOW_DIR)/pdn.tcl
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5

# Placement
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(BANK_FLOW_DIR)/scan_stitch.tcl
export PRE_IO_PLACEMENT_TCL = $(BANK_FLOW_DIR)/pins.tcl
export IO_PLACER_H = Metal3
export IO_PLACER_V = Metal4
export PLACE_DENSITY = 0.60
export GPL_TIMING_DRIVEN = 0
export GPL_ROUTABILITY_DRIVEN = 1
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8

# Floorplan targets, read by the floorplan check
export TARGET_UTILIZATION = 52
export PDN_LAYERS = Metal1 Metal5 TopMetal1
export PINS_NORTH = *
export PINS_WEST =
export PINS_EAST =
export PINS_SOUTH =
export SCAN_CHAINS = 4
export SCAN_LOCKUP_CELL = sg13g2_dllrq_1
