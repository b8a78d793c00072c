# ECO 1 on the released rsp_top: patched sources, synthesis and the ECO stage

ECO1_DIR := $(BUILD)/eco1
ECO1_SRC := $(ECO1_DIR)/src
# ECO1_RTL_PATCH=eco/trials/eco1-rtl-kept.patch builds the trial that keeps release 1.0's
# next states as nets of their own (the plan's ECO section); the release uses eco/eco1-rtl.patch.
ECO1_RTL_PATCH ?= eco/eco1-rtl.patch
ECO1_PATCHES := $(sort $(ECO1_RTL_PATCH) $(filter-out eco/eco1-rtl.patch,$(wildcard eco/eco1-*.patch)))
ECO1_BASE := $(sort $(wildcard rtl/*.sv tb/* model/*.py tests/cases/*))
ECO1_RTL = $(sort $(wildcard $(ECO1_SRC)/rtl/*.sv))
ECO1_WORK := $(CURDIR)/$(ECO1_DIR)/flow
ECO1_NETLIST := $(CURDIR)/$(ECO1_DIR)/synth/1_2_yosys.v

.PHONY: eco1-source eco1-source-run eco1-synth eco1-synth-run

# Copy the released sources and apply the patches
eco1-source:
	$(call content_stage,eco1-source,$(ECO1_DIR)/source.sha256,$(ECO1_BASE) $(ECO1_PATCHES) tools/eco.mk,patches=$(ECO1_PATCHES),$(ECO1_SRC)/rtl/rsp_top.sv)

eco1-source-run:
	rm -rf $(ECO1_SRC)
	mkdir -p $(ECO1_SRC)
	cp -r rtl tb model tests $(ECO1_SRC)/
	for patch in $(ECO1_PATCHES); do \
	  echo "eco1-source: applying $$patch"; \
	  patch -p1 --no-backup-if-mismatch -d $(ECO1_SRC) < $$patch; \
	done

# Synthesize the patched RTL with the released settings
ECO1_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(TOP_CONFIG) \
  WORK_HOME=$(ECO1_WORK) NUM_CORES=$(TOP_THREADS) OPENROAD_EXE=$(shell command -v laypnr) \
  VERILOG_FILES="$(CURDIR)/$(ECO1_SRC)/rtl/rsp_pkg.sv $(filter-out %/rsp_pkg.sv,$(abspath $(ECO1_RTL)))"
ECO1_VARS := $(ECO1_WORK)/objects/ihp-sg13g2/rsp_top/base/vars.sh
ECO1_ENV = $(ECO1_ORFS) vars >/dev/null; set -a; source <(grep -E '^export [A-Za-z_][A-Za-z0-9_]*="[^"]*"$$' $(ECO1_VARS)); set +a

eco1-synth: eco1-source abstract-bank
	$(call content_stage,eco1-synth,$(ECO1_DIR)/synth.sha256,$(ECO1_DIR)/source.sha256 $(TOP_SDC) flow/rsp_top/config.mk tools/top.mk tools/eco.mk $(TOP_BANK_LIBS),threads=$(TOP_THREADS),$(ECO1_NETLIST))

eco1-synth-run:
	rm -rf $(ECO1_DIR)/synth $(ECO1_WORK)
	mkdir -p $(ECO1_DIR)/synth
	printf 'set_register_policy keep\nset_keep_registers\n' > $(ECO1_DIR)/synth/keep.tcl
	$(ECO1_ENV); RESULTS_DIR=$(CURDIR)/$(ECO1_DIR)/synth REPORTS_DIR=$(CURDIR)/$(ECO1_DIR)/synth NUM_CORES=$(TOP_THREADS) \
	  SYNTH_GATESYN_TCL=$(CURDIR)/$(ECO1_DIR)/synth/keep.tcl DESIGN_HOME=/opt/signoff \
	  gatesyn --orfs 2>&1 | tee $(ECO1_DIR)/synth/synth.log
	test -s $(ECO1_NETLIST)

# Find the changed cones and size the patch
ECO1_PATCH := $(ECO1_DIR)/patch/patch.txt
# ECO1_REUSE=1 lets the cones take nets of the routed netlist that compute the same
# function (a trial of the plan's ECO section, which missed setup); it is off by default.
ECO1_REUSE ?=
ECO1_CELL_LIB = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
ECO1_CONE_LIBS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib \
  $(BANK_ABSTRACT_DIR)/rsp_bank_slow.lib

.PHONY: eco1-patch eco1-patch-run eco1-edit eco1-edit-run eco1-route eco1-route-run eco1-final eco1-final-run signoff-eco1

eco1-patch: eco1-synth synth-top final-top
	$(call content_stage,eco1-patch,$(ECO1_DIR)/patch.sha256,$(TOP_NETLIST) $(ECO1_NETLIST) $(TOP_RESULTS)/6_final.v eco/eco1-registers.txt flow/eco1/cones.py $(ECO1_CONE_LIBS) $(ECO1_CELL_LIB),reuse=$(ECO1_REUSE),$(ECO1_PATCH))

eco1-patch-run:
	rm -rf $(ECO1_DIR)/patch
	mkdir -p $(ECO1_DIR)/patch
	python3 flow/eco1/cones.py --released $(TOP_NETLIST) --patched $(ECO1_NETLIST) --registers eco/eco1-registers.txt \
	  $(addprefix --macro-lib ,$(ECO1_CONE_LIBS)) --patch $(ECO1_PATCH) --report $(ECO1_DIR)/patch/size.txt \
	  $(if $(ECO1_REUSE),--layout $(TOP_RESULTS)/6_final.v --cell-lib $(ECO1_CELL_LIB))

# Edit, place, stitch and repair on the released routed top
ECO1_STAGE := $(CURDIR)/$(ECO1_DIR)/stage
ECO1_PNR = laypnr -threads $(TOP_THREADS) -no_init -no_splash -exit
ECO1_STAGE_ENV = $(TOP_ENV); ECO_DIR=$(ECO1_STAGE) ECO_START_DB=$(TOP_RESULTS)/6_final.odb ECO_PATCH=$(CURDIR)/$(ECO1_PATCH) \
  ECO_SCAN_RECORD_IN=$(TOP_RESULTS)/scan_chains.txt ECO_SCAN_RECORD=$(ECO1_STAGE)/scan_chains.txt \
  ECO_REMOVED=$(ECO1_STAGE)/removed.txt ECO_EDIT_DB=$(ECO1_STAGE)/1_edit.odb ECO_REPAIR_DB=$(ECO1_STAGE)/2_repair.odb \
  ECO_ROUTE_DB=$(ECO1_STAGE)/3_route.odb ECO_DEF=$(ECO1_STAGE)/3_route.def ECO_SPEF=$(ECO1_STAGE)/3_route.spef

eco1-edit: eco1-patch final-top
	$(call content_stage,eco1-edit,$(ECO1_DIR)/edit.sha256,$(ECO1_DIR)/patch.sha256 $(TOP_RESULTS)/6_final.odb $(TOP_RESULTS)/scan_chains.txt \
	  flow/eco1/stage_edit.tcl flow/eco1/edit.tcl flow/eco1/scan.tcl flow/rsp_top/fastroute.tcl flow/rsp_top/repair_limits.tcl tools/eco.mk,threads=$(TOP_THREADS),$(ECO1_STAGE)/2_repair.odb)

eco1-edit-run:
	rm -rf $(ECO1_STAGE)
	mkdir -p $(ECO1_STAGE)
	$(ECO1_STAGE_ENV) $(ECO1_PNR) flow/eco1/stage_edit.tcl 2>&1 | tee $(ECO1_STAGE)/edit.log
	test -s $(ECO1_STAGE)/2_repair.odb

# Route, cure antennas and fill
eco1-route: eco1-edit
	$(call content_stage,eco1-route,$(ECO1_DIR)/route.sha256,$(ECO1_DIR)/edit.sha256 flow/eco1/stage_route.tcl,threads=$(TOP_THREADS),$(ECO1_STAGE)/3_route.odb $(ECO1_STAGE)/3_route.def)

eco1-route-run:
	rm -f $(ECO1_STAGE)/3_route.*
	$(ECO1_STAGE_ENV) laypnr -threads $(TOP_THREADS) -no_init -no_splash -exit flow/eco1/stage_route.tcl 2>&1 | tee $(ECO1_STAGE)/route.log
	test -s $(ECO1_STAGE)/3_route.def

# Merge the GDS and write the netlists
ECO1_RESULTS := $(ECO1_WORK)/results/ihp-sg13g2/rsp_top/base

eco1-final: eco1-route
	$(call content_stage,eco1-final,$(ECO1_DIR)/final.sha256,$(ECO1_DIR)/route.sha256 $(TOP_BANK_GDS) flow/views/write_netlist.tcl flow/rsp_top/picture.tcl,,$(ECO1_DIR)/final.def $(ECO1_DIR)/final.gds)

eco1-final-run:
	rm -f $(ECO1_DIR)/final.* $(ECO1_RESULTS)/6_*
	mkdir -p $(ECO1_RESULTS) $(ECO1_WORK)/logs/ihp-sg13g2/rsp_top/base
	cp $(ECO1_STAGE)/3_route.def $(ECO1_RESULTS)/6_final.def
	$(ECO1_ORFS) $(TOP_GDS_EMPTY) do-gds 2>&1 | tee $(ECO1_DIR)/gds.log
	cp $(ECO1_RESULTS)/6_final.gds $(ECO1_DIR)/final.gds
	$(TOP_ENV); VIEWS_ODB=$(ECO1_STAGE)/3_route.odb VIEWS_OUT=$(CURDIR)/$(ECO1_DIR) VIEWS_LEVEL=final \
	  $(ECO1_PNR) flow/views/write_netlist.tcl 2>&1 | tee $(ECO1_DIR)/netlist.log
	cp $(ECO1_STAGE)/3_route.def $(ECO1_DIR)/final.def
	$(TOP_ENV); PLACED_DEF=$(CURDIR)/$(ECO1_DIR)/final.def PICTURE=$(CURDIR)/runs/rsp_top_eco1_routed.png QT_QPA_PLATFORM=offscreen \
	  openroad -threads $(TOP_THREADS) -no_init -no_splash -exit flow/rsp_top/picture.tcl > $(ECO1_DIR)/picture.log 2>&1

# The frozen check's list of removed cells must be the stage's sweep list.
signoff-eco1: eco1-final
	python3 flow/eco1/check_sweep.py signoff/rsp_top_eco1.toml $(ECO1_STAGE)/removed.txt
	signoff run signoff/rsp_top_eco1.toml -j $(TOP_THREADS) --out build/signoff-eco1

# Own checks on the ECO'd top, with the released bank
# Each runs in a make of its own, with the ECO's layout, chains, sources and sign-off run
# in place of the released top's.
ECO1_CHECK_VARS = CHECK_DIR=$(ECO1_DIR)/checks CHECK_TOP_SIGNOFF=build/signoff-eco1 \
  CHECK_TOP_DEFS=$(ECO1_DIR)/final.def CHECK_ECO_DEF=$(ECO1_DIR)/final.def \
  CHECK_RELEASED_DEF=$(BUILD)/rsp_top/final.def
ECO1_SIM_VARS = SIM_DIR=$(ECO1_DIR)/sim SIM_TOP_DEF=$(ECO1_DIR)/final.def SIM_TOP_SPEF=$(ECO1_STAGE)/3_route.spef \
  SIM_TOP_SCAN_RECORD=$(ECO1_STAGE)/scan_chains.txt \
  SIM_RTL="$(shell python3 -c 'import json; print(" ".join(json.load(open("eco/eco1-design.json"))["files"]))')" \
  IDLE_BENCH_FILES="$(ECO1_SRC)/tb/rsp_tb_pkg.sv $(ECO1_SRC)/tb/rsp_tb.sv"
ECO1_VIEWS_VARS = VIEWS_ECO=1 VIEWS_DIR=$(ECO1_DIR)/views VIEWS_TOP_ODB=$(ECO1_STAGE)/3_route.odb VIEWS_TOP_DEF=$(ECO1_DIR)/final.def \
  VIEWS_TOP_GDS=$(ECO1_DIR)/final.gds VIEWS_TOP_SIGNOFF=build/signoff-eco1

.PHONY: eco1-checks eco1-views

eco1-checks: eco1-final
	status=0; \
	$(MAKE) --no-print-directory checks $(ECO1_CHECK_VARS) || status=1; \
	for target in scan-shift four-state idle-ratio; do \
	  $(MAKE) --no-print-directory $$target $(ECO1_SIM_VARS) || status=1; \
	done; \
	exit $$status

eco1-views: eco1-final
	$(MAKE) --no-print-directory views $(ECO1_VIEWS_VARS)
