# ECO on the released rsp_top

ECO_FLOW_DIR := $(BUILD)/eco
ECO_FLOW_SRC := $(ECO_FLOW_DIR)/src
ECO_FLOW_SIGNOFF_DIR := $(BUILD)/signoff-eco

# Inputs of the ECO
ECO_FLOW_RTL_PATCH ?=
ECO_FLOW_EXTRA_PATCHES ?=
ECO_FLOW_REGISTERS ?=
ECO_FLOW_SIGNOFF ?=
ECO_FLOW_REUSE ?=

# Released top that the ECO edits
ECO_FLOW_RELEASE_SYNTH ?= $(TOP_NETLIST)
ECO_FLOW_RELEASE_DB ?= $(TOP_RESULTS)/6_final.odb
ECO_FLOW_RELEASE_NETLIST ?= $(TOP_RESULTS)/6_final.v
ECO_FLOW_RELEASE_SCAN ?= $(TOP_RESULTS)/scan_chains.txt
ECO_FLOW_RELEASE_DEF ?= $(TOP_DIR)/final.def

# Build this checkout's top first, unless another release is named
ECO_FLOW_RELEASE_INPUTS := ECO_FLOW_RELEASE_SYNTH ECO_FLOW_RELEASE_DB ECO_FLOW_RELEASE_NETLIST \
  ECO_FLOW_RELEASE_SCAN ECO_FLOW_RELEASE_DEF
ECO_FLOW_RELEASE_TARGETS ?= $(if $(filter-out file,$(foreach name,$(ECO_FLOW_RELEASE_INPUTS),$(origin $(name)))),,synth-top final-top)

# Stop before any work when an input of the asked target is missing
# The check is made while make reads this file, so that make -n stops as well.
# $(call eco_flow_need,VARIABLE,DESCRIPTION) prints what is missing and returns its name.
eco_flow_need = $(if $($(1)),$(foreach file,$($(1)),$(if $(wildcard $(file)),,$(info eco: $(1) names $(file), which does not exist)$(1))), \
  $(info eco: $(1) must name $(2))$(1))
ECO_FLOW_GOALS := $(filter eco-% signoff-eco,$(MAKECMDGOALS))

ifneq ($(ECO_FLOW_GOALS),)
ECO_FLOW_MISSING := $(call eco_flow_need,ECO_FLOW_RTL_PATCH,the ECO's patch of rtl/ (applied with patch -p1)) \
  $(if $(ECO_FLOW_EXTRA_PATCHES),$(call eco_flow_need,ECO_FLOW_EXTRA_PATCHES)) \
  $(if $(filter-out eco-source% eco-synth%,$(ECO_FLOW_GOALS)),$(call eco_flow_need,ECO_FLOW_REGISTERS,the list of registers whose next state the ECO changes)) \
  $(if $(filter signoff-eco eco-checks eco-views,$(ECO_FLOW_GOALS)),$(call eco_flow_need,ECO_FLOW_SIGNOFF,the ECO's sign-off configuration))
$(if $(strip $(ECO_FLOW_MISSING)),$(error $(firstword $(ECO_FLOW_GOALS)) lacks the inputs above, which tools/README.rst describes))
endif

ECO_FLOW_PATCHES = $(ECO_FLOW_RTL_PATCH) $(ECO_FLOW_EXTRA_PATCHES)
ECO_FLOW_SOURCES := $(sort $(wildcard rtl/*.sv tb/* model/*.py tests/cases/*))
ECO_FLOW_RTL = $(sort $(wildcard $(ECO_FLOW_SRC)/rtl/*.sv))
ECO_FLOW_WORK := $(CURDIR)/$(ECO_FLOW_DIR)/flow
ECO_FLOW_NETLIST := $(CURDIR)/$(ECO_FLOW_DIR)/synth/1_2_yosys.v

.PHONY: eco-source eco-source-run eco-synth eco-synth-run

# Copy the checkout's sources and apply the patches
eco-source:
	$(call content_stage,eco-source,$(ECO_FLOW_DIR)/source.sha256,$(ECO_FLOW_SOURCES) $(ECO_FLOW_PATCHES) tools/eco.mk,patches=$(ECO_FLOW_PATCHES),$(ECO_FLOW_SRC)/rtl/rsp_top.sv)

eco-source-run:
	rm -rf $(ECO_FLOW_SRC)
	mkdir -p $(ECO_FLOW_SRC)
	cp -r rtl tb model tests $(ECO_FLOW_SRC)/
	for patch in $(ECO_FLOW_PATCHES); do \
	  echo "eco-source: applying $$patch"; \
	  patch -p1 --no-backup-if-mismatch -d $(ECO_FLOW_SRC) < $$patch; \
	done

# Synthesize the patched RTL with the released settings
ECO_FLOW_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(TOP_CONFIG) \
  WORK_HOME=$(ECO_FLOW_WORK) NUM_CORES=$(TOP_THREADS) OPENROAD_EXE=$(shell command -v laypnr) \
  VERILOG_FILES="$(CURDIR)/$(ECO_FLOW_SRC)/rtl/rsp_pkg.sv $(filter-out %/rsp_pkg.sv,$(abspath $(ECO_FLOW_RTL)))"
ECO_FLOW_VARS_FILE := $(ECO_FLOW_WORK)/objects/ihp-sg13g2/rsp_top/base/vars.sh
ECO_FLOW_ENV = $(ECO_FLOW_ORFS) vars >/dev/null; set -a; source <(grep -E '^export [A-Za-z_][A-Za-z0-9_]*="[^"]*"$$' $(ECO_FLOW_VARS_FILE)); set +a

eco-synth: eco-source abstract-bank
	$(call content_stage,eco-synth,$(ECO_FLOW_DIR)/synth.sha256,$(ECO_FLOW_DIR)/source.sha256 $(TOP_SDC) flow/rsp_top/config.mk tools/top.mk tools/eco.mk $(TOP_BANK_LIBS),threads=$(TOP_THREADS),$(ECO_FLOW_NETLIST))

eco-synth-run:
	rm -rf $(ECO_FLOW_DIR)/synth $(ECO_FLOW_WORK)
	mkdir -p $(ECO_FLOW_DIR)/synth
	printf 'set_register_policy keep\nset_keep_registers\n' > $(ECO_FLOW_DIR)/synth/keep.tcl
	$(ECO_FLOW_ENV); RESULTS_DIR=$(CURDIR)/$(ECO_FLOW_DIR)/synth REPORTS_DIR=$(CURDIR)/$(ECO_FLOW_DIR)/synth NUM_CORES=$(TOP_THREADS) \
	  SYNTH_GATESYN_TCL=$(CURDIR)/$(ECO_FLOW_DIR)/synth/keep.tcl DESIGN_HOME=/opt/signoff \
	  gatesyn --orfs 2>&1 | tee $(ECO_FLOW_DIR)/synth/synth.log
	test -s $(ECO_FLOW_NETLIST)

# Find the changed cones and size the patch
ECO_FLOW_LAYOUT_PATCH := $(ECO_FLOW_DIR)/patch/patch.txt
ECO_FLOW_CELL_LIB = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
ECO_FLOW_CONE_LIBS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib \
  $(BANK_ABSTRACT_DIR)/rsp_bank_slow.lib

.PHONY: eco-patch eco-patch-run eco-edit eco-edit-run eco-route eco-route-run eco-final eco-final-run signoff-eco

eco-patch: eco-synth $(ECO_FLOW_RELEASE_TARGETS)
	$(call content_stage,eco-patch,$(ECO_FLOW_DIR)/patch.sha256,$(ECO_FLOW_RELEASE_SYNTH) $(ECO_FLOW_NETLIST) $(ECO_FLOW_RELEASE_NETLIST) $(ECO_FLOW_REGISTERS) flow/eco/cones.py $(ECO_FLOW_CONE_LIBS) $(ECO_FLOW_CELL_LIB),reuse=$(ECO_FLOW_REUSE),$(ECO_FLOW_LAYOUT_PATCH))

eco-patch-run:
	rm -rf $(ECO_FLOW_DIR)/patch
	mkdir -p $(ECO_FLOW_DIR)/patch
	python3 flow/eco/cones.py --released $(ECO_FLOW_RELEASE_SYNTH) --patched $(ECO_FLOW_NETLIST) --registers $(ECO_FLOW_REGISTERS) \
	  $(addprefix --macro-lib ,$(ECO_FLOW_CONE_LIBS)) --patch $(ECO_FLOW_LAYOUT_PATCH) --report $(ECO_FLOW_DIR)/patch/size.txt \
	  $(if $(ECO_FLOW_REUSE),--layout $(ECO_FLOW_RELEASE_NETLIST) --cell-lib $(ECO_FLOW_CELL_LIB))

# Edit, place, stitch and repair on the released routed top
ECO_FLOW_STAGE := $(CURDIR)/$(ECO_FLOW_DIR)/stage
ECO_FLOW_PNR = laypnr -threads $(TOP_THREADS) -no_init -no_splash -exit
ECO_FLOW_STAGE_ENV = $(TOP_ENV); ECO_DIR=$(ECO_FLOW_STAGE) ECO_START_DB=$(abspath $(ECO_FLOW_RELEASE_DB)) \
  ECO_PATCH=$(CURDIR)/$(ECO_FLOW_LAYOUT_PATCH) ECO_SCAN_RECORD_IN=$(abspath $(ECO_FLOW_RELEASE_SCAN)) \
  ECO_SCAN_RECORD=$(ECO_FLOW_STAGE)/scan_chains.txt ECO_REMOVED=$(ECO_FLOW_STAGE)/removed.txt \
  ECO_EDIT_DB=$(ECO_FLOW_STAGE)/1_edit.odb ECO_REPAIR_DB=$(ECO_FLOW_STAGE)/2_repair.odb \
  ECO_ROUTE_DB=$(ECO_FLOW_STAGE)/3_route.odb ECO_DEF=$(ECO_FLOW_STAGE)/3_route.def ECO_SPEF=$(ECO_FLOW_STAGE)/3_route.spef

eco-edit: eco-patch
	$(call content_stage,eco-edit,$(ECO_FLOW_DIR)/edit.sha256,$(ECO_FLOW_DIR)/patch.sha256 $(ECO_FLOW_RELEASE_DB) $(ECO_FLOW_RELEASE_SCAN) \
	  flow/eco/stage_edit.tcl flow/eco/edit.tcl flow/eco/scan.tcl flow/rsp_top/fastroute.tcl flow/rsp_top/repair_limits.tcl tools/eco.mk,threads=$(TOP_THREADS),$(ECO_FLOW_STAGE)/2_repair.odb)

eco-edit-run:
	rm -rf $(ECO_FLOW_STAGE)
	mkdir -p $(ECO_FLOW_STAGE)
	$(ECO_FLOW_STAGE_ENV) $(ECO_FLOW_PNR) flow/eco/stage_edit.tcl 2>&1 | tee $(ECO_FLOW_STAGE)/edit.log
	test -s $(ECO_FLOW_STAGE)/2_repair.odb

# Route, cure antennas and fill
eco-route: eco-edit
	$(call content_stage,eco-route,$(ECO_FLOW_DIR)/route.sha256,$(ECO_FLOW_DIR)/edit.sha256 flow/eco/stage_route.tcl tools/timing_extraction.tcl,threads=$(TOP_THREADS),$(ECO_FLOW_STAGE)/3_route.odb $(ECO_FLOW_STAGE)/3_route.def)

eco-route-run:
	rm -f $(ECO_FLOW_STAGE)/3_route.*
	$(ECO_FLOW_STAGE_ENV) $(ECO_FLOW_PNR) flow/eco/stage_route.tcl 2>&1 | tee $(ECO_FLOW_STAGE)/route.log
	test -s $(ECO_FLOW_STAGE)/3_route.def

# Merge the GDS and write the netlists
ECO_FLOW_RESULTS := $(ECO_FLOW_WORK)/results/ihp-sg13g2/rsp_top/base

eco-final: eco-route
	$(call content_stage,eco-final,$(ECO_FLOW_DIR)/final.sha256,$(ECO_FLOW_DIR)/route.sha256 $(TOP_BANK_GDS) flow/views/write_netlist.tcl flow/rsp_top/picture.tcl,,$(ECO_FLOW_DIR)/final.def $(ECO_FLOW_DIR)/final.gds)

eco-final-run:
	rm -f $(ECO_FLOW_DIR)/final.* $(ECO_FLOW_RESULTS)/6_*
	mkdir -p $(ECO_FLOW_RESULTS) $(ECO_FLOW_WORK)/logs/ihp-sg13g2/rsp_top/base
	cp $(ECO_FLOW_STAGE)/3_route.def $(ECO_FLOW_RESULTS)/6_final.def
	$(ECO_FLOW_ORFS) $(TOP_GDS_EMPTY) do-gds 2>&1 | tee $(ECO_FLOW_DIR)/gds.log
	cp $(ECO_FLOW_RESULTS)/6_final.gds $(ECO_FLOW_DIR)/final.gds
	$(TOP_ENV); VIEWS_ODB=$(ECO_FLOW_STAGE)/3_route.odb VIEWS_OUT=$(CURDIR)/$(ECO_FLOW_DIR) VIEWS_LEVEL=final \
	  $(ECO_FLOW_PNR) flow/views/write_netlist.tcl 2>&1 | tee $(ECO_FLOW_DIR)/netlist.log
	cp $(ECO_FLOW_STAGE)/3_route.def $(ECO_FLOW_DIR)/final.def
	$(TOP_ENV); PLACED_DEF=$(CURDIR)/$(ECO_FLOW_DIR)/final.def PICTURE=$(CURDIR)/runs/rsp_top_eco_routed.png QT_QPA_PLATFORM=offscreen \
	  openroad -threads $(TOP_THREADS) -no_init -no_splash -exit flow/rsp_top/picture.tcl > $(ECO_FLOW_DIR)/picture.log 2>&1

# The frozen check's list of removed cells must be the stage's sweep list.
signoff-eco: eco-final
	python3 flow/eco/check_sweep.py $(ECO_FLOW_SIGNOFF) $(ECO_FLOW_STAGE)/removed.txt
	signoff run $(ECO_FLOW_SIGNOFF) -j $(TOP_THREADS) --out $(ECO_FLOW_SIGNOFF_DIR)

# Own checks on the ECO'd top, with the released bank
# Each runs in a make of its own, with the ECO's layout, chains, sources and sign-off run
# in place of the released top's. The simulations take the RTL and testbench files of the
# design that the ECO's sign-off configuration names.
eco_flow_design = $(shell python3 -c 'import json, sys, tomllib; \
  design = json.load(open(tomllib.load(open(sys.argv[1], "rb"))["design"])); \
  print(" ".join(design$(1)["files"]))' $(ECO_FLOW_SIGNOFF))
ECO_FLOW_CHECK_VARS = CHECK_DIR=$(ECO_FLOW_DIR)/checks CHECK_TOP_SIGNOFF=$(ECO_FLOW_SIGNOFF_DIR) \
  CHECK_TOP_DEFS=$(ECO_FLOW_DIR)/final.def CHECK_ECO_DEF=$(ECO_FLOW_DIR)/final.def \
  CHECK_RELEASED_DEF=$(ECO_FLOW_RELEASE_DEF)
ECO_FLOW_SIM_VARS = SIM_DIR=$(ECO_FLOW_DIR)/sim SIM_TOP_DEF=$(ECO_FLOW_DIR)/final.def SIM_TOP_SPEF=$(ECO_FLOW_STAGE)/3_route.spef \
  SIM_TOP_SCAN_RECORD=$(ECO_FLOW_STAGE)/scan_chains.txt \
  SIM_RTL="$(call eco_flow_design)" IDLE_BENCH_FILES="$(call eco_flow_design,["bench"])"
ECO_FLOW_VIEWS_VARS = VIEWS_ECO= VIEWS_DIR=$(ECO_FLOW_DIR)/views VIEWS_TOP_ODB=$(ECO_FLOW_STAGE)/3_route.odb \
  VIEWS_TOP_DEF=$(ECO_FLOW_DIR)/final.def VIEWS_TOP_GDS=$(ECO_FLOW_DIR)/final.gds VIEWS_TOP_SIGNOFF=$(ECO_FLOW_SIGNOFF_DIR)

.PHONY: eco-checks eco-views

eco-checks: eco-final
	status=0; \
	$(MAKE) --no-print-directory checks $(ECO_FLOW_CHECK_VARS) || status=1; \
	for target in scan-shift four-state idle-ratio; do \
	  $(MAKE) --no-print-directory $$target $(ECO_FLOW_SIM_VARS) || status=1; \
	done; \
	exit $$status

eco-views: eco-final
	$(MAKE) --no-print-directory views $(ECO_FLOW_VIEWS_VARS)
