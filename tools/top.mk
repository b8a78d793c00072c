# rsp_top synthesis and placement

TOP_DIR := $(BUILD)/rsp_top
TOP_THREADS := 6
TOP_CONFIG := $(CURDIR)/flow/rsp_top/config.mk
TOP_WORK := $(CURDIR)/$(TOP_DIR)/flow
TOP_RESULTS := $(TOP_WORK)/results/ihp-sg13g2/rsp_top/base
TOP_NETLIST := $(CURDIR)/$(TOP_DIR)/synth/1_2_yosys.v
BANK_ABSTRACT_DIR ?= $(CURDIR)/$(BUILD)/rsp_bank/abstract
export BANK_ABSTRACT_DIR
CORNER_RULES_DIR = $(CURDIR)/$(TOP_DIR)/rules
export CORNER_RULES_DIR

TOP_RTL := $(sort $(wildcard rtl/*.sv))
TOP_SDC := constraints/rsp_top.func.sdc constraints/rsp_top.shift.sdc
TOP_BANK_VIEWS := $(BANK_ABSTRACT_DIR)/rsp_bank.lef $(BANK_ABSTRACT_DIR)/rsp_bank_slow.lib $(BANK_ABSTRACT_DIR)/rsp_bank_fast.lib
TOP_BANK_LIBS = $(wildcard $(BANK_ABSTRACT_DIR)/rsp_bank_slow.lib $(BANK_ABSTRACT_DIR)/rsp_bank_fast.lib)
TOP_PLACE_SCRIPTS := outline scan_replace tracks macro_place tapcell pdn pins scan_stitch repair_place report_place stage_def picture \
  layer_rc
TOP_FLOW_SCRIPTS := $(patsubst %,flow/rsp_top/%.tcl,$(TOP_PLACE_SCRIPTS)) flow/parasitics/set_rc.tcl $(sort $(wildcard flow/scan/*)) \
  $(sort $(wildcard flow/spare/*))

TOP_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(TOP_CONFIG) \
  WORK_HOME=$(TOP_WORK) NUM_CORES=$(TOP_THREADS) OPENROAD_EXE=$(shell command -v laypnr)
TOP_VARS := $(TOP_WORK)/objects/ihp-sg13g2/rsp_top/base/vars.sh
TOP_PNR = laypnr -threads $(TOP_THREADS) -no_init -no_splash -exit
TOP_PLACED_DEF := $(TOP_RESULTS)/3_place.def

# Load the flow's variables, from its own dump, into the recipe's shell
TOP_ENV = $(TOP_ORFS) vars >/dev/null; set -a; source <(grep -E '^export [A-Za-z_][A-Za-z0-9_]*="[^"]*"$$' $(TOP_VARS)); set +a

.PHONY: synth-top synth-top-run place-top place-top-run check-floorplan-top picture-top early-top

synth-top: abstract-bank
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

# The check reads the globally placed DEF, where the specification measures utilization.
check-floorplan-top:
	$(TOP_ENV); PLACED_DEF=$(TOP_RESULTS)/3_3_place_gp.def SCAN_RECORD=$(TOP_RESULTS)/scan_chains.txt \
	  openroad -threads $(TOP_THREADS) -no_init -no_splash -exit scripts/check_floorplan.tcl

# Fit the estimates' layer and wire RC to a routed top
# FIT_RESULTS names the flow's results folder of the routed release, which holds 6_final.odb and
# 6_final.def. The layout is extracted at nominal with the kit's rules, and each corner's
# capacitance scaled as in the extraction rules of the flow.
FIT_DIR := $(TOP_DIR)/fit
.PHONY: fit-rc
fit-rc:
	test -f "$(FIT_RESULTS)/6_final.odb" && test -f "$(FIT_RESULTS)/6_final.def"
	mkdir -p $(FIT_DIR)
	$(TOP_ENV); STAGE_DB=$(FIT_RESULTS)/6_final.odb LENGTH_SPEF=$(FIT_DIR)/lengths.spef CLOCK_NETS=$(FIT_DIR)/clock_nets.txt \
	  $(TOP_PNR) flow/parasitics/estimate_lengths.tcl > $(FIT_DIR)/lengths.log 2>&1
	EXTRACT_LEFS="$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_256x64_c2_bm_bist.lef $(BANK_ABSTRACT_DIR)/rsp_bank.lef" DEF=$(FIT_RESULTS)/6_final.def \
	  SPEF=$(FIT_DIR)/nominal.spef openroad -threads $(TOP_THREADS) -no_init -no_splash -exit flow/rsp_top/extract.tcl > $(FIT_DIR)/extract.log 2>&1
	$(TOP_ENV); for corner in slow fast; do \
	  scale=$$(eval echo \$$RC_SCALE_$${corner^^}); \
	  sed "s/^\*C_UNIT 1 PF$$/*C_UNIT $$scale PF/" $(FIT_DIR)/nominal.spef > $(FIT_DIR)/$$corner.spef; \
	  grep -q "^\*C_UNIT $$scale PF$$" $(FIT_DIR)/$$corner.spef; \
	done
	python3 flow/parasitics/fit_rc.py --def $(FIT_RESULTS)/6_final.def --estimate $(FIT_DIR)/lengths.spef \
	  --clock-nets $(FIT_DIR)/clock_nets.txt --corner slow=$(FIT_DIR)/slow.spef --corner fast=$(FIT_DIR)/fast.spef \
	  --tcl flow/rsp_top/layer_rc.tcl --report $(FIT_DIR)/fit.txt --source "$(FIT_SOURCE)"

# Sign-off's early checks on the synthesized netlist, with the bank as a black box
early-top: synth-top
	signoff run signoff/rsp_top.toml --early $(TOP_NETLIST)

# rsp_top clock tree, routing and finishing
# Each stage hashes the stamp of the one before it, so a changed input reruns every later stage.
# Shift hold is repaired behind the tree and on the detailed routes in sessions of their own,
# which read the shift constraints alone.

TOP_REPORT = $(TOP_ENV); RESULTS_DIR=$(TOP_RESULTS)

# The bank's layout joins the GDS once its routed views exist; until then the merge leaves it empty.
TOP_BANK_GDS = $(wildcard $(BANK_ABSTRACT_DIR)/rsp_bank.gds)
TOP_GDS_EMPTY = $(if $(TOP_BANK_GDS),,GDS_ALLOW_EMPTY='RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)|rsp_bank')

.PHONY: rules-top rules-top-run cts-top cts-top-run grt-top grt-top-run route-top route-top-run final-top final-top-run signoff-top

# Each corner's extraction rules: the kit's, with sign-off's corner capacitance
rules-top:
	$(call content_stage,rules-top,$(TOP_DIR)/rules.sha256,$(KIT_RULES) flow/parasitics/corner_rules.py flow/rsp_top/config.mk,,$(TOP_DIR)/rules/slow.rules $(TOP_DIR)/rules/fast.rules)

rules-top-run:
	mkdir -p $(TOP_DIR)/rules
	$(TOP_ENV); python3 flow/parasitics/corner_rules.py $(KIT_RULES) $$RC_SCALE_SLOW $(TOP_DIR)/rules/slow.rules
	$(TOP_ENV); python3 flow/parasitics/corner_rules.py $(KIT_RULES) $$RC_SCALE_FAST $(TOP_DIR)/rules/fast.rules

cts-top: place-top rules-top
	$(call content_stage,cts-top,$(TOP_DIR)/cts.sha256,$(TOP_DIR)/place.sha256 $(TOP_DIR)/rules.sha256 $(TOP_SDC) flow/rsp_top/config.mk tools/top.mk flow/rsp_top/cts_repair.tcl flow/rsp_top/sram_clock.tcl flow/rsp_top/clock_balance.tcl tools/timing_extraction.tcl flow/parasitics/set_rc.tcl flow/rsp_top/layer_rc.tcl flow/rsp_top/report_stage.tcl flow/rsp_top/shift_load.tcl flow/rsp_top/shift_hold.tcl,threads=$(TOP_THREADS),$(TOP_RESULTS)/4_cts.odb)

cts-top-run:
	rm -f $(TOP_RESULTS)/4_* $(TOP_RESULTS)/5_* $(TOP_RESULTS)/6_*
	$(TOP_ORFS) SYNTH_NETLIST_FILES=$(TOP_NETLIST) do-cts 2>&1 | tee $(TOP_DIR)/cts.log
	$(TOP_REPORT) STAGE_DB=$(TOP_RESULTS)/4_cts.odb $(TOP_PNR) flow/rsp_top/shift_hold.tcl 2>&1 | tee $(TOP_DIR)/cts_shift.log
	for mode in func shift; do for corner in slow fast; do \
	  $(TOP_REPORT) STAGE_CORNER=$$corner STAGE_DB=$(TOP_RESULTS)/4_cts.odb STAGE_PARASITICS=placement STAGE_MODE=$$mode \
	    $(TOP_PNR) flow/rsp_top/report_stage.tcl; \
	done; done | tee $(TOP_DIR)/cts_report.txt

grt-top: cts-top
	$(call content_stage,grt-top,$(TOP_DIR)/grt.sha256,$(TOP_DIR)/cts.sha256 flow/rsp_top/fastroute.tcl flow/rsp_top/pre_global_route.tcl flow/rsp_top/bank_antennas.tcl flow/rsp_top/repair_limits.tcl flow/rsp_top/repair_antennas.tcl,threads=$(TOP_THREADS),$(TOP_RESULTS)/5_1_grt.odb)

grt-top-run:
	rm -f $(TOP_RESULTS)/5_* $(TOP_RESULTS)/6_*
	$(TOP_ORFS) SYNTH_NETLIST_FILES=$(TOP_NETLIST) do-5_1_grt 2>&1 | tee $(TOP_DIR)/grt.log
	for mode in func shift; do for corner in slow fast; do \
	  $(TOP_REPORT) STAGE_CORNER=$$corner STAGE_DB=$(TOP_RESULTS)/5_1_grt.odb STAGE_PARASITICS=global_routing STAGE_MODE=$$mode \
	    $(TOP_PNR) flow/rsp_top/report_stage.tcl; \
	done; done | tee $(TOP_DIR)/grt_report.txt

route-top: grt-top
	$(call content_stage,route-top,$(TOP_DIR)/route.sha256,$(TOP_DIR)/grt.sha256 tools/top_route_repair.tcl flow/rsp_top/shift_load.tcl flow/rsp_top/repair_limits.tcl flow/rsp_top/clock_balance.tcl flow/rsp_top/clock_pad_trim.tcl,threads=$(TOP_THREADS),$(TOP_RESULTS)/5_route.odb)

route-top-run:
	rm -f $(TOP_RESULTS)/5_2_* $(TOP_RESULTS)/5_3_* $(TOP_RESULTS)/5_route* $(TOP_RESULTS)/6_*
	$(TOP_ORFS) SYNTH_NETLIST_FILES=$(TOP_NETLIST) do-5_2_route 2>&1 | tee $(TOP_DIR)/route.log
	$(TOP_REPORT) SHIFT_STAGE_DB=$(TOP_RESULTS)/5_2_route.odb $(TOP_PNR) tools/top_route_repair.tcl 2>&1 | tee $(TOP_DIR)/route_shift.log
	$(TOP_ORFS) SYNTH_NETLIST_FILES=$(TOP_NETLIST) do-5_3_fillcell do-5_route do-5_route.sdc 2>&1 | tee -a $(TOP_DIR)/route.log

# The final DEF and the merged GDS are what sign-off reads.
final-top: route-top
	$(call content_stage,final-top,$(TOP_DIR)/final.sha256,$(TOP_DIR)/route.sha256 $(TOP_BANK_GDS) flow/rsp_top/picture.tcl,threads=$(TOP_THREADS),$(TOP_DIR)/final.def $(TOP_DIR)/final.gds)

final-top-run:
	rm -f $(TOP_RESULTS)/6_* $(TOP_DIR)/final.def $(TOP_DIR)/final.gds
	$(TOP_ORFS) SYNTH_NETLIST_FILES=$(TOP_NETLIST) do-finish 2>&1 | tee $(TOP_DIR)/finish.log
	$(TOP_ORFS) SYNTH_NETLIST_FILES=$(TOP_NETLIST) $(TOP_GDS_EMPTY) do-gds 2>&1 | tee $(TOP_DIR)/gds.log
	cp $(TOP_RESULTS)/6_final.def $(TOP_DIR)/final.def
	cp $(TOP_RESULTS)/6_final.gds $(TOP_DIR)/final.gds
	for mode in func shift; do for corner in slow fast; do \
	  $(TOP_REPORT) STAGE_CORNER=$$corner STAGE_DB=$(TOP_RESULTS)/6_final.odb STAGE_PARASITICS=extraction STAGE_MODE=$$mode \
	    $(TOP_PNR) flow/rsp_top/report_stage.tcl; \
	done; done | tee $(TOP_DIR)/final_report.txt
	$(TOP_ENV); PLACED_DEF=$(CURDIR)/$(TOP_DIR)/final.def PICTURE=$(CURDIR)/runs/rsp_top_routed.png QT_QPA_PLATFORM=offscreen \
	  openroad -threads $(TOP_THREADS) -no_init -no_splash -exit flow/rsp_top/picture.tcl > $(TOP_DIR)/picture_routed.log 2>&1

signoff-top: final-top
	signoff run signoff/rsp_top.toml -j $(TOP_THREADS) $(SIGNOFF_FLAGS) --out build/signoff-top
