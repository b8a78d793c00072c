# rsp_top synthesis and placement

TOP_DIR := $(BUILD)/rsp_top
TOP_THREADS := 4
TOP_CONFIG := $(CURDIR)/flow/rsp_top/config.mk
TOP_WORK := $(CURDIR)/$(TOP_DIR)/flow
TOP_RESULTS := $(TOP_WORK)/results/ihp-sg13g2/rsp_top/base
TOP_NETLIST := $(CURDIR)/$(TOP_DIR)/synth/1_2_yosys.v
BANK_ABSTRACT_DIR ?= $(CURDIR)/$(BUILD)/rsp_bank/abstract
export BANK_ABSTRACT_DIR

TOP_RTL := $(sort $(wildcard rtl/*.sv))
TOP_SDC := constraints/rsp_top.func.sdc constraints/rsp_top.shift.sdc
TOP_BANK_VIEWS := $(BANK_ABSTRACT_DIR)/rsp_bank.lef $(BANK_ABSTRACT_DIR)/rsp_bank_slow.lib $(BANK_ABSTRACT_DIR)/rsp_bank_fast.lib
TOP_BANK_LIBS = $(wildcard $(BANK_ABSTRACT_DIR)/rsp_bank_slow.lib $(BANK_ABSTRACT_DIR)/rsp_bank_fast.lib)
TOP_FLOW_SCRIPTS := $(sort $(wildcard flow/rsp_top/*.tcl flow/scan/*))

TOP_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(TOP_CONFIG) \
  WORK_HOME=$(TOP_WORK) NUM_CORES=$(TOP_THREADS) OPENROAD_EXE=$(shell command -v laypnr)
TOP_VARS := $(TOP_WORK)/objects/ihp-sg13g2/rsp_top/base/vars.sh
TOP_PNR = laypnr -threads $(TOP_THREADS) -no_init -no_splash -exit
TOP_PLACED_DEF := $(TOP_RESULTS)/3_place.def

# Load the flow's variables, from its own dump, into the recipe's shell
TOP_ENV = $(TOP_ORFS) vars >/dev/null; set -a; source <(grep -E '^export [A-Za-z_][A-Za-z0-9_]*="[^"]*"$$' $(TOP_VARS)); set +a

.PHONY: synth-top synth-top-run place-top place-top-run check-floorplan-top picture-top early-top

synth-top:
	$(call content_stage,synth-top,$(TOP_DIR)/synth.sha256,$(TOP_RTL) $(TOP_SDC) flow/rsp_top/config.mk tools/top.mk $(TOP_BANK_LIBS),threads=$(TOP_THREADS))

# Synthesis keeps every register of the RTL, so that sign-off can pair them by name.
# The constraints source the sign-off helper, so its folder is opened to them as DESIGN_HOME.
synth-top-run:
	rm -rf $(TOP_DIR)/synth
	mkdir -p $(TOP_DIR)/synth
	printf 'set_register_policy keep\nset_keep_registers\n' > $(TOP_DIR)/synth/keep.tcl
	$(TOP_ENV); RESULTS_DIR=$(CURDIR)/$(TOP_DIR)/synth REPORTS_DIR=$(CURDIR)/$(TOP_DIR)/synth NUM_CORES=$(TOP_THREADS) \
	  SYNTH_GATESYN_TCL=$(CURDIR)/$(TOP_DIR)/synth/keep.tcl DESIGN_HOME=/opt/signoff \
	  gatesyn --orfs 2>&1 | tee $(TOP_DIR)/synth/synth.log
	test -s $(TOP_NETLIST)

place-top: synth-top
	$(call content_stage,place-top,$(TOP_DIR)/place.sha256,$(TOP_NETLIST) $(TOP_SDC) flow/rsp_top/config.mk tools/top.mk $(TOP_FLOW_SCRIPTS) $(TOP_BANK_VIEWS),threads=$(TOP_THREADS))

# Each stage's database is also written as DEF, which the open tools and the checks read.
place-top-run:
	rm -rf $(TOP_WORK)
	$(TOP_ORFS) SYNTH_NETLIST_FILES=$(TOP_NETLIST) place
	for db in $(TOP_RESULTS)/[23]_*.odb; do \
	  STAGE_DB=$$db STAGE_DEF=$${db%.odb}.def $(TOP_PNR) flow/rsp_top/stage_def.tcl >/dev/null; \
	done
	$(TOP_ENV); RESULTS_DIR=$(TOP_RESULTS) $(TOP_PNR) flow/rsp_top/report_place.tcl | tee $(TOP_DIR)/place_report.txt
	$(MAKE) --no-print-directory picture-top

picture-top:
	mkdir -p runs
	$(TOP_ENV); PLACED_DEF=$(TOP_PLACED_DEF) PICTURE=$(CURDIR)/runs/rsp_top_placed.png QT_QPA_PLATFORM=offscreen \
	  openroad -threads $(TOP_THREADS) -no_init -no_splash -exit flow/rsp_top/picture.tcl > $(TOP_DIR)/picture.log 2>&1

# The top misses its utilization target by design, so this check fails there.
check-floorplan-top:
	$(TOP_ENV); PLACED_DEF=$(TOP_PLACED_DEF) SCAN_RECORD=$(TOP_RESULTS)/scan_chains.txt \
	  openroad -threads $(TOP_THREADS) -no_init -no_splash -exit scripts/check_floorplan.tcl

# Sign-off's early checks on the synthesized netlist, with the bank as a black box
early-top: synth-top
	signoff run signoff/rsp_top.toml --early $(TOP_NETLIST)
