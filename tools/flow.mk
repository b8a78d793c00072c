# Bank flow on gatesyn, laypnr and eqcheck

GATESYN ?= gatesyn
LAYPNR ?= /usr/local/bin/laypnr
EQCHECK ?= eqcheck
OPENROAD ?= openroad
SIGNOFF ?= signoff

# Bank sources, package first
BANK_RTL := $(addprefix rtl/,rsp_pkg.sv rsp_bank.sv rsp_reset_sync.sv rsp_clock_gate.sv \
  rsp_slot_control.sv rsp_fold.sv rsp_sram_2p.sv rsp_correlator.sv rsp_lane.sv \
  rsp_window_store.sv rsp_ring_node.sv rsp_sync.sv rsp_bank_registers.sv)
BANK_SDC := constraints/rsp_bank.sdc
BANK_CONFIG := flow/rsp_bank/config.mk

SYNTH_DIR := $(BUILD)/synth
BANK_DIR := $(BUILD)/rsp_bank
BANK_NETLIST := $(SYNTH_DIR)/rsp_bank/rsp_bank.v
BANK_WORK := $(abspath $(BANK_DIR)/orfs)
BANK_RESULTS := $(BANK_WORK)/results/ihp-sg13g2/rsp_bank/base
BANK_LOGS := $(BANK_WORK)/logs/ihp-sg13g2/rsp_bank/base

# Settings of one stage in the layout settings file
config_section = $$(awk '/^\# (Design|Floorplan|Placement)$$/ {s = substr($$0, 3)} s == "Design" || s == "$(1)"' $(BANK_CONFIG))

# The stock flow, with the synthesized netlist and laypnr in place of its own tools
BANK_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(abspath $(BANK_CONFIG)) WORK_HOME=$(BANK_WORK) \
  OPENROAD_EXE=$(LAYPNR) SYNTH_NETLIST_FILES=$(abspath $(BANK_NETLIST)) \
  NUM_CORES=$(THREADS)

# Run laypnr on a layout script, with its inputs in the environment
bank_laypnr = $(LAYPNR) -threads $(THREADS) -exit -no_init $(1) > $(2) 2>&1

export BANK_RESULTS
export REPOSITORY_DIR := $(CURDIR)

.PHONY: synth-bank synth-bank-run count-bank floorplan-bank floorplan-bank-run \
  place-global-bank place-global-bank-run place-bank place-detail-bank-run ci-bank \
  check-bank equiv-bank abstract-bank abstract-bank-run early-bank

# Synthesis
synth-bank:
	$(call content_stage,synth-bank,$(SYNTH_DIR)/rsp_bank.hash,$(BANK_RTL) $(BANK_SDC) tools/synth.tcl tools/flow.mk,$(THREADS),$(BANK_NETLIST))

synth-bank-run:
	rm -rf $(SYNTH_DIR)/rsp_bank $(BANK_DIR)/floorplan.hash
	mkdir -p $(SYNTH_DIR)/rsp_bank
	$(GATESYN) tools/synth.tcl $(SYNTH_DIR)/rsp_bank $(BANK_SDC) $(BANK_RTL) 2>&1 | tee $(SYNTH_DIR)/rsp_bank.log
	test -s $(BANK_NETLIST)

# Size at both lane counts; the 16-lane run reads a build copy of the package.
count-bank: synth-bank
	mkdir -p $(SYNTH_DIR)/lanes16
	sed 's/localparam int LANES = [0-9]*;/localparam int LANES = 16;/' rtl/rsp_pkg.sv > $(SYNTH_DIR)/lanes16/rsp_pkg.sv
	grep -q 'LANES = 16;' $(SYNTH_DIR)/lanes16/rsp_pkg.sv
	$(GATESYN) tools/synth.tcl $(SYNTH_DIR)/rsp_bank_lanes16 $(BANK_SDC) \
	  $(SYNTH_DIR)/lanes16/rsp_pkg.sv $(filter-out rtl/rsp_pkg.sv,$(BANK_RTL)) > $(SYNTH_DIR)/rsp_bank_lanes16.log 2>&1
	tools/count_cells.sh $(SYNTH_DIR)/rsp_bank/cells.txt $(SYNTH_DIR)/rsp_bank_lanes16/cells.txt | tee $(SYNTH_DIR)/counts.txt

# Floorplan: netlist into the flow, outline, scan swap, SRAMs, rows and grid
floorplan-bank: synth-bank
	$(call content_stage,floorplan-bank,$(BANK_DIR)/floorplan.hash,$(SYNTH_DIR)/rsp_bank.hash $(BANK_NETLIST) $(BANK_SDC) $(BANK_CONFIG) tools/flow.mk \
	  flow/rsp_bank/floorplan.tcl flow/rsp_bank/scan_swap.tcl flow/scan/swap.tcl flow/rsp_bank/macros.tcl \
	  flow/rsp_bank/tapcell.tcl flow/rsp_bank/pdn.tcl,$(call config_section,Floorplan),$(BANK_RESULTS)/2_floorplan.odb $(BANK_DIR)/2_floorplan.def)

floorplan-bank-run:
	rm -rf $(BANK_WORK) $(BANK_DIR)/*.def $(BANK_DIR)/place_global.hash $(BANK_DIR)/place_detail.hash
	mkdir -p $(BANK_RESULTS) $(BANK_LOGS)
	cp $(BANK_NETLIST) $(BANK_RESULTS)/1_2_yosys.v
	cp $(BANK_SDC) $(BANK_RESULTS)/1_2_yosys.sdc
	$(BANK_ORFS) do-1_synth do-floorplan
	ODB=$(BANK_RESULTS)/2_floorplan.odb DEF=$(abspath $(BANK_DIR))/2_floorplan.def \
	  $(call bank_laypnr,flow/rsp_bank/write_def.tcl,$(BANK_DIR)/2_floorplan_def.log)

# Global placement with the chains stitched
place-global-bank: floorplan-bank
	$(call content_stage,place-global-bank,$(BANK_DIR)/place_global.hash,$(BANK_DIR)/floorplan.hash tools/flow.mk \
	  flow/rsp_bank/scan_stitch.tcl flow/scan/stitch.tcl flow/rsp_bank/pins.tcl,$(call config_section,Placement),$(BANK_RESULTS)/3_3_place_gp.odb $(BANK_DIR)/3_3_place_gp.def)

place-global-bank-run:
	rm -f $(BANK_DIR)/place_detail.hash
	$(BANK_ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp
	ODB=$(BANK_RESULTS)/3_3_place_gp.odb DEF=$(abspath $(BANK_DIR))/3_3_place_gp.def \
	  $(call bank_laypnr,flow/rsp_bank/write_def.tcl,$(BANK_DIR)/3_3_place_gp_def.log)

# Repair and detailed placement, timing, picture
place-bank: place-global-bank
	$(call content_stage,place-detail-bank,$(BANK_DIR)/place_detail.hash,$(BANK_DIR)/place_global.hash tools/flow.mk \
	  flow/rsp_bank/report.tcl flow/rsp_bank/image.tcl,$(call config_section,Placement),$(BANK_RESULTS)/3_place.odb $(BANK_DIR)/rsp_bank_placed.def)

place-detail-bank-run:
	$(BANK_ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc
	ODB=$(BANK_RESULTS)/3_place.odb DEF=$(abspath $(BANK_DIR))/3_place.def \
	  $(call bank_laypnr,flow/rsp_bank/write_def.tcl,$(BANK_DIR)/3_place_def.log)
	cp $(BANK_DIR)/3_place.def $(BANK_DIR)/rsp_bank_placed.def
	ODB=$(BANK_RESULTS)/3_place.odb SIGNOFF_MODE=func \
	  $(call bank_laypnr,flow/rsp_bank/report.tcl,$(BANK_DIR)/3_place_timing.log)
	grep -E '^(worst|tns|utilization|cells)' $(BANK_DIR)/3_place_timing.log
	mkdir -p runs
	QT_QPA_PLATFORM=offscreen DEF=$(abspath $(BANK_DIR))/3_place.def IMAGE=$(abspath runs/rsp_bank_placed.png) \
	  $(OPENROAD) -exit -no_init flow/rsp_bank/image.tcl > $(BANK_DIR)/image.log 2>&1

# CI: synthesis and global placement, then constraint, placement and grid checks in both modes
ci-bank: place-global-bank
	$(MAKE) --no-print-directory check-bank

check-bank:
	for mode in func shift; do \
	  echo "check-bank: $$mode"; \
	  ODB=$(BANK_RESULTS)/3_3_place_gp.odb SIGNOFF_MODE=$$mode \
	    $(call bank_laypnr,flow/rsp_bank/check.tcl,$(BANK_DIR)/check_$$mode.log) \
	    || { tail -30 $(BANK_DIR)/check_$$mode.log; exit 1; }; \
	  tools/check_log.sh $(BANK_DIR)/check_$$mode.log; \
	done
	echo "check-bank: passed"

# Equivalence of the globally placed netlist to the RTL, scan held off
EQ_DIR = $(shell mkdir -p $(BANK_DIR)/eqcheck && realpath $(BANK_DIR)/eqcheck)
equiv-bank: place-global-bank
	rm -rf $(EQ_DIR)/in $(EQ_DIR)/out
	mkdir -p $(EQ_DIR)/in $(EQ_DIR)/out
	ODB=$(BANK_RESULTS)/3_3_place_gp.odb NETLIST=$(EQ_DIR)/in/netlist.v \
	  $(call bank_laypnr,tools/eqcheck_netlist.tcl,$(BANK_DIR)/eqcheck_netlist.log)
	$(GATESYN) ref --top rsp_bank --lib $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	  --lib $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib \
	  --remove-port scan_out \
	  --findings $(EQ_DIR)/in/findings.txt -o $(EQ_DIR)/in/ref.v $(BANK_RTL) > $(BANK_DIR)/eqcheck_ref.log 2>&1
	cp -r $(SYNTH_DIR)/rsp_bank/stages $(EQ_DIR)/in/stages
	tools/eqcheck_job.sh > $(EQ_DIR)/job.yaml
	cd $(EQ_DIR) && $(EQCHECK) --config job.yaml 2>&1 | tee $(EQ_DIR)/eqcheck.log
	echo "equiv-bank: passed"

# Abstract for the top: LEF and one Liberty view a corner, each in its own session
abstract-bank: place-bank
	$(call content_stage,abstract-bank,$(BANK_DIR)/abstract.hash,$(BANK_DIR)/place_detail.hash $(BANK_SDC) tools/flow.mk \
	  flow/rsp_bank/abstract_lef.tcl flow/rsp_bank/abstract_lib.tcl,,$(addprefix $(BANK_DIR)/abstract/,rsp_bank.lef rsp_bank_slow.lib rsp_bank_typ.lib rsp_bank_fast.lib))

abstract-bank-run:
	rm -rf $(BANK_DIR)/abstract
	mkdir -p $(BANK_DIR)/abstract
	sed '/set_driving_cell/d' $(BANK_SDC) > $(BANK_DIR)/abstract/rsp_bank_views.sdc
	ODB=$(BANK_RESULTS)/3_place.odb ABSTRACT_DIR=$(abspath $(BANK_DIR))/abstract \
	  $(call bank_laypnr,flow/rsp_bank/abstract_lef.tcl,$(BANK_DIR)/abstract/lef.log)
	for corner in slow typ fast; do \
	  ODB=$(BANK_RESULTS)/3_place.odb ABSTRACT_DIR=$(abspath $(BANK_DIR))/abstract CORNER=$$corner SIGNOFF_MODE=func \
	    $(call bank_laypnr,flow/rsp_bank/abstract_lib.tcl,$(BANK_DIR)/abstract/$$corner.log); \
	done
	ls -l $(addprefix $(BANK_DIR)/abstract/,rsp_bank.lef rsp_bank_slow.lib rsp_bank_typ.lib rsp_bank_fast.lib)

# Sign-off's early checks on the globally placed DEF, the stage that CI reaches
early-bank: place-global-bank
	$(SIGNOFF) run signoff/rsp_bank.toml --early $(BANK_DIR)/3_3_place_gp.def

# Floorplan and scan targets of the globally placed bank
BANK_VARS := $(BANK_WORK)/objects/ihp-sg13g2/rsp_bank/base/vars.sh

.PHONY: check-floorplan-bank
check-floorplan-bank: place-global-bank
	$(BANK_ORFS) vars > /dev/null
	set -a; source <(grep -E '^export [A-Za-z_][A-Za-z0-9_]*="[^"]*"$$' $(BANK_VARS)); set +a; \
	  PLACED_DEF=$(abspath $(BANK_DIR))/3_3_place_gp.def \
	  $(OPENROAD) -threads $(THREADS) -no_init -no_splash -exit scripts/check_floorplan.tcl
