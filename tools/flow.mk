# Bank flow on gatesyn, laypnr and eqcheck

GATESYN ?= gatesyn
LAYPNR ?= /usr/local/bin/laypnr
EQCHECK ?= eqcheck
OPENROAD ?= openroad
SIGNOFF ?= signoff

# Extra options of every whole sign-off run (--release for the release bars)
SIGNOFF_FLAGS ?=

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
config_section = $$(awk '/^\# (Design|Floorplan|Placement|Clock tree|Routing)$$/ {s = substr($$0, 3)} s == "Design" || s == "$(1)"' $(BANK_CONFIG))

# The stock flow, with the synthesized netlist and laypnr in place of its own tools
BANK_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(abspath $(BANK_CONFIG)) WORK_HOME=$(BANK_WORK) \
  OPENROAD_EXE=$(LAYPNR) SYNTH_NETLIST_FILES=$(abspath $(BANK_NETLIST)) \
  NUM_CORES=$(THREADS)

# Run laypnr on a layout script, with its inputs in the environment
bank_laypnr = $(LAYPNR) -threads $(THREADS) -exit -no_init $(1) > $(2) 2>&1

# Load the flow's variables, from its own dump, into the recipe's shell
BANK_VARS := $(BANK_WORK)/objects/ihp-sg13g2/rsp_bank/base/vars.sh
BANK_ENV = $(BANK_ORFS) vars > /dev/null; set -a; source <(grep -E '^export [A-Za-z_][A-Za-z0-9_]*="[^"]*"$$' $(BANK_VARS)); set +a

# Extraction rules of each corner and the estimates' RC
KIT_RULES := $(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules
BANK_RULES_DIR := $(abspath $(BANK_DIR))/rules
BANK_RC := flow/parasitics/set_rc.tcl flow/rsp_bank/layer_rc.tcl

export BANK_RESULTS BANK_RULES_DIR
export REPOSITORY_DIR := $(CURDIR)

.PHONY: synth-bank synth-bank-run count-bank floorplan-bank floorplan-bank-run \
  place-global-bank place-global-bank-run place-bank place-detail-bank-run ci-bank rules-bank rules-bank-run fit-rc-bank \
  check-bank equiv-bank abstract-bank abstract-bank-run early-bank cts-bank cts-bank-run \
  route-global-bank route-global-bank-run route-bank route-bank-run final-bank final-bank-run \
  signoff-bank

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
	  flow/rsp_bank/tapcell.tcl flow/spare/group.tcl flow/spare/place.tcl flow/rsp_bank/pdn.tcl flow/rsp_bank/tracks.tcl $(BANK_RC),$(call config_section,Floorplan),$(BANK_RESULTS)/2_floorplan.odb $(BANK_DIR)/2_floorplan.def)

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
	$(BANK_ENV); ODB=$(BANK_RESULTS)/3_place.odb SIGNOFF_MODE=func STAGE_CORNER=slow \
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

# Timing, tree and area of a stage in both modes, each corner in a session of its own:
# $(call bank_report,ODB,STAGE,PARASITICS)
bank_report = $(BANK_ENV); for mode in func shift; do for corner in slow fast; do \
	  ODB=$(1) STAGE=$(2) PARASITICS=$(3) SIGNOFF_MODE=$$mode STAGE_CORNER=$$corner \
	    $(call bank_laypnr,tools/bank_stage_report.tcl,$(BANK_DIR)/$(2)_$${mode}_$$corner.log); \
	  grep -E '^(setup|hold|tree|cells|utilization)' $(BANK_DIR)/$(2)_$${mode}_$$corner.log; \
	done; done

# Clock tree, then setup and hold repair at both corners
cts-bank: place-bank
	$(call content_stage,cts-bank,$(BANK_DIR)/cts.hash,$(BANK_DIR)/place_detail.hash $(BANK_SDC) tools/flow.mk \
	  flow/rsp_bank/cts_repair.tcl tools/bank_stage_report.tcl,$(call config_section,Clock tree),$(BANK_RESULTS)/4_cts.odb $(BANK_DIR)/4_cts.def)

cts-bank-run:
	rm -f $(BANK_DIR)/route_global.hash $(BANK_DIR)/route.hash $(BANK_DIR)/final.hash $(BANK_DIR)/abstract.hash
	$(BANK_ORFS) do-cts
	ODB=$(BANK_RESULTS)/4_cts.odb DEF=$(abspath $(BANK_DIR))/4_cts.def \
	  $(call bank_laypnr,flow/rsp_bank/write_def.tcl,$(BANK_DIR)/4_cts_def.log)
	$(call bank_report,$(BANK_RESULTS)/4_cts.odb,4_cts,placement)

# Global route with repair and antenna diodes; its congestion report stays in the flow's reports
route-global-bank: cts-bank
	$(call content_stage,route-global-bank,$(BANK_DIR)/route_global.hash,$(BANK_DIR)/cts.hash tools/flow.mk \
	  flow/rsp_bank/global_route.tcl,$(call config_section,Routing),$(BANK_RESULTS)/5_1_grt.odb $(BANK_DIR)/5_1_grt.def)

route-global-bank-run:
	rm -f $(BANK_DIR)/route.hash $(BANK_DIR)/final.hash $(BANK_DIR)/abstract.hash
	$(BANK_ORFS) do-5_1_grt
	ODB=$(BANK_RESULTS)/5_1_grt.odb DEF=$(abspath $(BANK_DIR))/5_1_grt.def \
	  $(call bank_laypnr,flow/rsp_bank/write_def.tcl,$(BANK_DIR)/5_1_grt_def.log)
	grep -E 'GRT-0(096|101|103|115|116|118|119)|[Oo]verflow' $(BANK_LOGS)/5_1_grt.log | tail -12
	$(call bank_report,$(BANK_RESULTS)/5_1_grt.odb,5_1_grt,global_routing)

# Detailed route and fill cells
route-bank: route-global-bank
	$(call content_stage,route-bank,$(BANK_DIR)/route.hash,$(BANK_DIR)/route_global.hash tools/flow.mk,$(call config_section,Routing),$(BANK_RESULTS)/5_route.odb $(BANK_DIR)/5_route.def)

route-bank-run:
	rm -f $(BANK_DIR)/final.hash $(BANK_DIR)/abstract.hash
	$(BANK_ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	ODB=$(BANK_RESULTS)/5_2_route.odb DEF=$(abspath $(BANK_DIR))/5_2_route.def \
	  $(call bank_laypnr,flow/rsp_bank/write_def.tcl,$(BANK_DIR)/5_2_route_def.log)
	ODB=$(BANK_RESULTS)/5_route.odb DEF=$(abspath $(BANK_DIR))/5_route.def \
	  $(call bank_laypnr,flow/rsp_bank/write_def.tcl,$(BANK_DIR)/5_route_def.log)
	grep -E 'DRT-0199|[Nn]umber of violations|antenna' $(BANK_LOGS)/5_2_route.log | tail -8

# Final database, DEF, netlist and GDS, timing on extracted wires, picture
final-bank: route-bank rules-bank
	$(call content_stage,final-bank,$(BANK_DIR)/final.hash,$(BANK_DIR)/route.hash $(BANK_DIR)/rules.hash tools/flow.mk \
	  flow/rsp_bank/image.tcl tools/bank_stage_report.tcl,,$(addprefix $(BANK_DIR)/,final.def final.gds final.v))

final-bank-run:
	rm -f $(BANK_DIR)/abstract.hash
	$(BANK_ORFS) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds
	cp $(BANK_RESULTS)/6_final.def $(BANK_DIR)/final.def
	cp $(BANK_RESULTS)/6_final.gds $(BANK_DIR)/final.gds
	cp $(BANK_RESULTS)/6_final.v $(BANK_DIR)/final.v
	$(call bank_report,$(BANK_RESULTS)/6_final.odb,6_final,extraction)
	QT_QPA_PLATFORM=offscreen DEF=$(abspath $(BANK_DIR))/final.def IMAGE=$(abspath runs/rsp_bank_routed.png) \
	  $(OPENROAD) -exit -no_init flow/rsp_bank/image.tcl > $(BANK_DIR)/image_routed.log 2>&1

# Views for the top: LEF, GDS and one Liberty view a corner, each in its own session.
# The views' SDC has no driving cell and leaves scan_en free, so the scan arcs of the
# shift mode stand beside the functional ones. It holds scan_mode at 0, because the
# test-mode reset bypass would otherwise give rst_core_n a 2.9 ns arc at slow that no
# functional path has (run R45); in shift the top holds every reset port constant.
abstract-bank: final-bank
	$(call content_stage,abstract-bank,$(BANK_DIR)/abstract.hash,$(BANK_DIR)/final.hash $(BANK_SDC) tools/flow.mk \
	  flow/rsp_bank/abstract_lef.tcl flow/rsp_bank/abstract_lib.tcl flow/rsp_bank/extract.tcl,,$(addprefix $(BANK_DIR)/abstract/,rsp_bank.lef rsp_bank.gds rsp_bank_slow.lib rsp_bank_typ.lib rsp_bank_fast.lib))

abstract-bank-run:
	rm -rf $(BANK_DIR)/abstract.new
	mkdir -p $(BANK_DIR)/abstract.new
	sed -e '/set_driving_cell/d' -e '/set_case_analysis .*scan_en/d' $(BANK_SDC) > $(BANK_DIR)/abstract.new/rsp_bank_views.sdc
	grep -q 'set_case_analysis 0 \[get_ports scan_mode\]' $(BANK_DIR)/abstract.new/rsp_bank_views.sdc
	ODB=$(BANK_RESULTS)/6_final.odb ABSTRACT_DIR=$(abspath $(BANK_DIR))/abstract.new \
	  $(call bank_laypnr,flow/rsp_bank/abstract_lef.tcl,$(BANK_DIR)/abstract.new/lef.log)
	DEF=$(abspath $(BANK_DIR))/final.def SPEF=$(abspath $(BANK_DIR))/abstract.new/rsp_bank_typ.spef \
	  $(OPENROAD) -threads $(THREADS) -exit -no_init flow/rsp_bank/extract.tcl > $(BANK_DIR)/abstract.new/extract.log 2>&1
	grep -q '^\*C_UNIT 1 PF$$' $(BANK_DIR)/abstract.new/rsp_bank_typ.spef
	$(BANK_ENV); for corner in slow fast; do \
	  scale=$$(eval echo \$$RC_SCALE_$${corner^^}); \
	  sed "s/^\*C_UNIT 1 PF$$/*C_UNIT $$scale PF/" $(BANK_DIR)/abstract.new/rsp_bank_typ.spef > $(BANK_DIR)/abstract.new/rsp_bank_$$corner.spef; \
	  grep -q "^\*C_UNIT $$scale PF$$" $(BANK_DIR)/abstract.new/rsp_bank_$$corner.spef; \
	done
	for corner in slow typ fast; do \
	  ODB=$(BANK_RESULTS)/6_final.odb ABSTRACT_DIR=$(abspath $(BANK_DIR))/abstract.new CORNER=$$corner SIGNOFF_MODE=func \
	    $(call bank_laypnr,flow/rsp_bank/abstract_lib.tcl,$(BANK_DIR)/abstract.new/$$corner.log); \
	done
	cp $(BANK_DIR)/final.gds $(BANK_DIR)/abstract.new/rsp_bank.gds
	rm -rf $(BANK_DIR)/abstract
	mv $(BANK_DIR)/abstract.new $(BANK_DIR)/abstract
	ls -l $(addprefix $(BANK_DIR)/abstract/,rsp_bank.lef rsp_bank.gds rsp_bank_slow.lib rsp_bank_typ.lib rsp_bank_fast.lib)

# Whole sign-off of the routed bank
signoff-bank: abstract-bank
	$(SIGNOFF) run signoff/rsp_bank.toml -j $(THREADS) $(SIGNOFF_FLAGS) --out $(BUILD)/signoff-bank

# Sign-off's early checks on the globally placed DEF, the stage that CI reaches
early-bank: place-global-bank
	$(SIGNOFF) run signoff/rsp_bank.toml --early $(BANK_DIR)/3_3_place_gp.def

# Floorplan and scan targets of the globally placed bank
.PHONY: check-floorplan-bank
check-floorplan-bank: place-global-bank
	$(BANK_ENV); PLACED_DEF=$(abspath $(BANK_DIR))/3_3_place_gp.def \
	  $(OPENROAD) -threads $(THREADS) -no_init -no_splash -exit scripts/check_floorplan.tcl

# Each corner's extraction rules: the kit's, with sign-off's corner capacitance
rules-bank:
	$(call content_stage,rules-bank,$(BANK_DIR)/rules.hash,$(KIT_RULES) flow/parasitics/corner_rules.py $(BANK_CONFIG),,$(BANK_RULES_DIR)/slow.rules $(BANK_RULES_DIR)/fast.rules)

rules-bank-run:
	mkdir -p $(BANK_RULES_DIR)
	$(BANK_ENV); python3 flow/parasitics/corner_rules.py $(KIT_RULES) $$RC_SCALE_SLOW $(BANK_RULES_DIR)/slow.rules
	$(BANK_ENV); python3 flow/parasitics/corner_rules.py $(KIT_RULES) $$RC_SCALE_FAST $(BANK_RULES_DIR)/fast.rules

# Fit the estimates' layer and wire RC to a routed bank
# FIT_RESULTS names the flow's results folder of the routed release, which holds 6_final.odb
# and 6_final.def, and FIT_SOURCE says what it is. The layout is extracted at nominal with
# the kit's rules, and each corner's capacitance scaled as sign-off scales it.
BANK_FIT_DIR := $(abspath $(BANK_DIR))/fit
fit-rc-bank:
	test -f "$(FIT_RESULTS)/6_final.odb" && test -f "$(FIT_RESULTS)/6_final.def"
	mkdir -p $(BANK_FIT_DIR)
	$(BANK_ENV); STAGE_DB=$(FIT_RESULTS)/6_final.odb LENGTH_SPEF=$(BANK_FIT_DIR)/lengths.spef CLOCK_NETS=$(BANK_FIT_DIR)/clock_nets.txt \
	  $(call bank_laypnr,flow/parasitics/estimate_lengths.tcl,$(BANK_FIT_DIR)/lengths.log)
	DEF=$(FIT_RESULTS)/6_final.def SPEF=$(BANK_FIT_DIR)/nominal.spef \
	  $(OPENROAD) -threads $(THREADS) -exit -no_init flow/rsp_bank/extract.tcl > $(BANK_FIT_DIR)/extract.log 2>&1
	$(BANK_ENV); for corner in slow fast; do \
	  scale=$$(eval echo \$$RC_SCALE_$${corner^^}); \
	  sed "s/^\*C_UNIT 1 PF$$/*C_UNIT $$scale PF/" $(BANK_FIT_DIR)/nominal.spef > $(BANK_FIT_DIR)/$$corner.spef; \
	  grep -q "^\*C_UNIT $$scale PF$$" $(BANK_FIT_DIR)/$$corner.spef; \
	done
	python3 flow/parasitics/fit_rc.py --def $(FIT_RESULTS)/6_final.def --estimate $(BANK_FIT_DIR)/lengths.spef \
	  --clock-nets $(BANK_FIT_DIR)/clock_nets.txt --corner slow=$(BANK_FIT_DIR)/slow.spef --corner fast=$(BANK_FIT_DIR)/fast.spef \
	  --tcl flow/rsp_bank/layer_rc.tcl --report $(BANK_FIT_DIR)/fit.txt --source "$(FIT_SOURCE)" --command "make fit-rc-bank"
