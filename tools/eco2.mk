# ECO 2: metal-only change on release 1.4's routed bank and top

ECO2_DIR := $(BUILD)/eco2
ECO2_SRC := $(ECO2_DIR)/src
ECO2_PATCHES := $(sort $(wildcard eco/eco2-*.patch))
ECO2_SOURCES := $(sort $(wildcard rtl/*.sv tb/* model/*.py))

ECO2_BANK_RTL = $(addprefix $(ECO2_SRC)/,$(BANK_RTL))
ECO2_TOP_RTL = $(ECO2_SRC)/rtl/rsp_pkg.sv $(filter-out %/rsp_pkg.sv,$(sort $(wildcard $(CURDIR)/$(ECO2_SRC)/rtl/*.sv)))
ECO2_BANK_NETLIST := $(ECO2_DIR)/synth/rsp_bank/rsp_bank.v
ECO2_TOP_SYNTH := $(CURDIR)/$(ECO2_DIR)/synth/rsp_top
ECO2_TOP_NETLIST := $(ECO2_TOP_SYNTH)/1_2_yosys.v
ECO2_BANK_ABSTRACT := $(CURDIR)/$(ECO2_DIR)/rsp_bank/abstract

.PHONY: eco2-source eco2-source-run eco2-synth-bank eco2-synth-bank-run eco2-synth-top eco2-synth-top-run

# Copy the frozen sources and apply the patches
eco2-source:
	$(call content_stage,eco2-source,$(ECO2_DIR)/source.sha256,$(ECO2_SOURCES) $(ECO2_PATCHES) tools/eco2.mk,$(ECO2_PATCHES),$(ECO2_SRC)/rtl/rsp_ring_node.sv)

eco2-source-run:
	rm -rf $(ECO2_SRC)
	mkdir -p $(ECO2_SRC)
	cp -r rtl tb model $(ECO2_SRC)/
	for patch in $(ECO2_PATCHES); do \
	  echo "eco2-source: applying $$patch"; \
	  patch -p1 --no-backup-if-mismatch -d $(ECO2_SRC) < $$patch; \
	done

# Patched bank RTL through the bank's synthesis script
eco2-synth-bank: eco2-source
	$(call content_stage,eco2-synth-bank,$(ECO2_DIR)/synth/rsp_bank.sha256,$(ECO2_BANK_RTL) $(BANK_SDC) tools/synth.tcl tools/eco2.mk,$(THREADS),$(ECO2_BANK_NETLIST))

eco2-synth-bank-run:
	rm -rf $(ECO2_DIR)/synth/rsp_bank
	mkdir -p $(ECO2_DIR)/synth/rsp_bank
	$(GATESYN) tools/synth.tcl $(ECO2_DIR)/synth/rsp_bank $(BANK_SDC) $(ECO2_BANK_RTL) 2>&1 | tee $(ECO2_DIR)/synth/rsp_bank.log
	test -s $(ECO2_BANK_NETLIST)

# Patched top RTL through the top's synthesis, with the changed bank's views
ECO2_TOP_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(TOP_CONFIG) \
  WORK_HOME=$(CURDIR)/$(ECO2_DIR)/synth/work NUM_CORES=$(TOP_THREADS) OPENROAD_EXE=$(shell command -v laypnr) \
  BANK_ABSTRACT_DIR=$(ECO2_BANK_ABSTRACT) VERILOG_FILES="$(ECO2_TOP_RTL)"
ECO2_TOP_VARS := $(CURDIR)/$(ECO2_DIR)/synth/work/objects/ihp-sg13g2/rsp_top/base/vars.sh
ECO2_TOP_ENV = $(ECO2_TOP_ORFS) vars >/dev/null; set -a; source <(grep -E '^export [A-Za-z_][A-Za-z0-9_]*="[^"]*"$$' $(ECO2_TOP_VARS)); set +a

eco2-synth-top: eco2-source eco2-abstract-bank
	$(call content_stage,eco2-synth-top,$(ECO2_DIR)/synth/rsp_top.sha256,$(ECO2_TOP_RTL) $(TOP_SDC) flow/rsp_top/config.mk tools/top.mk tools/eco2.mk \
	  $(ECO2_BANK_ABSTRACT)/rsp_bank_slow.lib $(ECO2_BANK_ABSTRACT)/rsp_bank_fast.lib,threads=$(TOP_THREADS),$(ECO2_TOP_NETLIST))

eco2-synth-top-run:
	rm -rf $(ECO2_TOP_SYNTH) $(ECO2_DIR)/synth/work
	mkdir -p $(ECO2_TOP_SYNTH)
	printf 'set_register_policy keep\nset_keep_registers\n' > $(ECO2_TOP_SYNTH)/keep.tcl
	$(ECO2_TOP_ENV); RESULTS_DIR=$(ECO2_TOP_SYNTH) REPORTS_DIR=$(ECO2_TOP_SYNTH) NUM_CORES=$(TOP_THREADS) \
	  SYNTH_GATESYN_TCL=$(ECO2_TOP_SYNTH)/keep.tcl DESIGN_HOME=/opt/signoff \
	  gatesyn --orfs 2>&1 | tee $(ECO2_TOP_SYNTH)/synth.log
	test -s $(ECO2_TOP_NETLIST)

# Bank: edit, route of the changed nets, database, GDS and views
ECO2_BANK_DIR := $(ECO2_DIR)/rsp_bank
ECO2_BANK_STAGE := $(CURDIR)/$(ECO2_BANK_DIR)/stage
ECO2_BANK_WORK := $(CURDIR)/$(ECO2_BANK_DIR)/orfs
ECO2_BANK_RESULTS := $(ECO2_BANK_WORK)/results/ihp-sg13g2/rsp_bank/base
ECO2_BANK_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(abspath $(BANK_CONFIG)) WORK_HOME=$(ECO2_BANK_WORK) \
  OPENROAD_EXE=$(LAYPNR) SYNTH_NETLIST_FILES=$(abspath $(BANK_NETLIST)) NUM_CORES=$(THREADS)
ECO2_PNR = $(LAYPNR) -threads $(THREADS) -no_init -exit
ECO2_BANK_LEFS = ECO_LEFS="$$TECH_LEF $$SC_LEF $$ADDITIONAL_LEFS"
ECO2_BANK_CORNER_LIBS = slow="$(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib"; \
  fast="$(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_fast_1p32V_m55C.lib"
ECO2_HOLD_AIM := 0.03
PYTHON_EXE ?= /opt/eda/bin/python3

.PHONY: eco2-route-bank eco2-route-bank-run eco2-final-bank eco2-final-bank-run eco2-abstract-bank eco2-abstract-bank-run \
  signoff-bank-eco2

# The patch's connections, then the route of its nets with every other wire held
eco2-route-bank: abstract-bank
	$(call content_stage,eco2-route-bank,$(ECO2_BANK_DIR)/route.sha256,$(BANK_DIR)/final.def $(BANK_DIR)/abstract/rsp_bank.lef eco/eco2-bank.eco \
	  flow/eco2/edit.tcl flow/eco2/route.tcl flow/eco2/splice.py flow/eco2/abstract.py tools/eco2.mk,threads=$(THREADS),$(ECO2_BANK_STAGE)/route.def)

eco2-route-bank-run:
	rm -rf $(ECO2_BANK_STAGE)
	mkdir -p $(ECO2_BANK_STAGE)
	$(PYTHON_EXE) flow/eco2/abstract.py holes --lef $(BANK_DIR)/abstract/rsp_bank.lef --tcl $(ECO2_BANK_STAGE)/holes.tcl \
	  --layers Metal2 Metal3 Metal4
	$(BANK_ENV); export $(ECO2_BANK_LEFS) ECO_DIR=$(ECO2_BANK_STAGE) ECO_START_DEF=$(abspath $(BANK_DIR))/final.def \
	  ECO_ABSTRACT_HOLES=$(ECO2_BANK_STAGE)/holes.tcl ECO_PATCH=$(CURDIR)/eco/eco2-bank.eco ECO_EDIT_DEF=$(ECO2_BANK_STAGE)/edit.def ECO_NETS=$(ECO2_BANK_STAGE)/nets.txt \
	  ECO_SCRATCH_DEF=$(ECO2_BANK_STAGE)/scratch.def; \
	$(ECO2_PNR) flow/eco2/edit.tcl 2>&1 | tee $(ECO2_BANK_STAGE)/edit.log | grep '^eco2:'; \
	$(ECO2_PNR) flow/eco2/route.tcl > $(ECO2_BANK_STAGE)/route.log 2>&1 || { tail -20 $(ECO2_BANK_STAGE)/route.log; exit 1; }
	grep -E '^eco2:|Total wire length|DRT-0199|ANT-000[12]' $(ECO2_BANK_STAGE)/route.log
	python3 flow/eco2/splice.py --edit $(ECO2_BANK_STAGE)/edit.def --scratch $(ECO2_BANK_STAGE)/scratch.def \
	  --nets $(ECO2_BANK_STAGE)/nets.txt --drc $(ECO2_BANK_STAGE)/route_drc.rpt --out $(ECO2_BANK_STAGE)/route.def | tee $(ECO2_BANK_STAGE)/splice.log | tail -1

# Database, netlist, GDS, timing on extracted wires and picture
eco2-final-bank: eco2-route-bank rules-bank
	$(call content_stage,eco2-final-bank,$(ECO2_BANK_DIR)/final.sha256,$(ECO2_BANK_DIR)/route.sha256 $(BANK_DIR)/rules.hash flow/eco2/write_db.tcl \
	  flow/eco2/report.tcl flow/rsp_bank/image.tcl $(BANK_SDC) tools/eco2.mk,threads=$(THREADS),$(addprefix $(ECO2_BANK_DIR)/,final.def final.gds final.v))

eco2-final-bank-run:
	rm -rf $(ECO2_BANK_WORK) $(addprefix $(ECO2_BANK_DIR)/,final.def final.gds final.v)
	mkdir -p $(ECO2_BANK_RESULTS) $(ECO2_BANK_WORK)/logs/ihp-sg13g2/rsp_bank/base
	cp $(ECO2_BANK_STAGE)/route.def $(ECO2_BANK_RESULTS)/6_final.def
	$(BANK_ENV); export $(ECO2_BANK_LEFS) ECO_DEF=$(ECO2_BANK_RESULTS)/6_final.def ECO_DB=$(ECO2_BANK_RESULTS)/6_final.odb \
	  ECO_NETLIST=$(ECO2_BANK_RESULTS)/6_final.v ECO_SPEF=$(ECO2_BANK_RESULTS)/6_final.spef; $(ECO2_PNR) flow/eco2/write_db.tcl > $(ECO2_BANK_DIR)/write_db.log 2>&1 \
	  || { tail -20 $(ECO2_BANK_DIR)/write_db.log; exit 1; }
	$(ECO2_BANK_ORFS) do-gds 2>&1 | tail -3
	cp $(ECO2_BANK_RESULTS)/6_final.def $(ECO2_BANK_DIR)/final.def
	cp $(ECO2_BANK_RESULTS)/6_final.gds $(ECO2_BANK_DIR)/final.gds
	cp $(ECO2_BANK_RESULTS)/6_final.v $(ECO2_BANK_DIR)/final.v
	$(ECO2_BANK_CORNER_LIBS); for mode in func shift; do for corner in slow fast; do \
	  ECO_LEVEL=rsp_bank ECO_MODE=$$mode STAGE_CORNER=$$corner ECO_LIBS="$${!corner}" ECO_DB=$(ECO2_BANK_RESULTS)/6_final.odb \
	    ECO_SDC=$(CURDIR)/$(BANK_SDC) ECO_RULES=$(BANK_RULES_DIR)/$$corner.rules ECO_HOLD_AIM=$(ECO2_HOLD_AIM) \
	    $(ECO2_PNR) flow/eco2/report.tcl > $(ECO2_BANK_DIR)/report_$${mode}_$$corner.log 2>&1 \
	    || { tail -30 $(ECO2_BANK_DIR)/report_$${mode}_$$corner.log; exit 1; }; \
	  grep -E '^(worst slack|eco2:)' $(ECO2_BANK_DIR)/report_$${mode}_$$corner.log; \
	done; done
	QT_QPA_PLATFORM=offscreen DEF=$(abspath $(ECO2_BANK_DIR))/final.def IMAGE=$(abspath runs/rsp_bank_eco2_routed.png) \
	  $(OPENROAD) -exit -no_init flow/rsp_bank/image.tcl > $(ECO2_BANK_DIR)/image.log 2>&1

# Views for the top, as the release writes them; the LEF must be release 1.4's
eco2-abstract-bank: eco2-final-bank abstract-bank
	$(call content_stage,eco2-abstract-bank,$(ECO2_BANK_DIR)/abstract.sha256,$(ECO2_BANK_DIR)/final.sha256 $(BANK_SDC) \
	  flow/rsp_bank/abstract_lef.tcl flow/rsp_bank/abstract_lib.tcl flow/rsp_bank/extract.tcl tools/eco2.mk,,$(addprefix $(ECO2_BANK_ABSTRACT)/,rsp_bank.lef rsp_bank.gds rsp_bank_slow.lib rsp_bank_typ.lib rsp_bank_fast.lib))

eco2-abstract-bank-run:
	$(MAKE) --no-print-directory abstract-bank-run BANK_DIR=$(ECO2_BANK_DIR) BANK_RESULTS=$(ECO2_BANK_RESULTS)
	$(PYTHON_EXE) flow/eco2/abstract.py compare --old $(BANK_DIR)/abstract/rsp_bank.lef --new $(ECO2_BANK_ABSTRACT)/rsp_bank.lef \
	  | tee $(ECO2_BANK_DIR)/abstract_check.txt
	mv $(ECO2_BANK_ABSTRACT)/rsp_bank.lef $(ECO2_BANK_ABSTRACT)/rsp_bank_written.lef
	cp $(BANK_DIR)/abstract/rsp_bank.lef $(ECO2_BANK_ABSTRACT)/rsp_bank.lef

signoff-bank-eco2: eco2-abstract-bank eco2-synth-bank
	$(SIGNOFF) run signoff/rsp_bank_eco2.toml -j $(THREADS) --out $(BUILD)/signoff-bank-eco2

# Top: edit and route on the released top with the changed bank's views
ECO2_TOP_DIR := $(ECO2_DIR)/rsp_top
ECO2_TOP_STAGE := $(CURDIR)/$(ECO2_TOP_DIR)/stage
ECO2_TOP_WORK := $(CURDIR)/$(ECO2_TOP_DIR)/flow
ECO2_TOP_RESULTS := $(ECO2_TOP_WORK)/results/ihp-sg13g2/rsp_top/base
ECO2_TOP_LAYOUT_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(TOP_CONFIG) \
  WORK_HOME=$(ECO2_TOP_WORK) NUM_CORES=$(TOP_THREADS) OPENROAD_EXE=$(shell command -v laypnr) \
  BANK_ABSTRACT_DIR=$(ECO2_BANK_ABSTRACT) SYNTH_NETLIST_FILES=$(ECO2_TOP_NETLIST)
ECO2_TOP_PNR = laypnr -threads $(TOP_THREADS) -no_init -exit

.PHONY: eco2-route-top eco2-route-top-run eco2-final-top eco2-final-top-run signoff-top-eco2

eco2-route-top: final-top eco2-synth-top
	$(call content_stage,eco2-route-top,$(ECO2_TOP_DIR)/route.sha256,$(TOP_DIR)/final.def $(ECO2_BANK_ABSTRACT)/rsp_bank.lef eco/eco2-top.eco \
	  flow/eco2/edit.tcl flow/eco2/route.tcl flow/eco2/splice.py tools/eco2.mk,threads=$(TOP_THREADS),$(ECO2_TOP_STAGE)/route.def)

eco2-route-top-run:
	rm -rf $(ECO2_TOP_STAGE)
	mkdir -p $(ECO2_TOP_STAGE)
	$(ECO2_TOP_ENV); export ECO_LEFS="$$TECH_LEF $$SC_LEF $$ADDITIONAL_LEFS" ECO_DIR=$(ECO2_TOP_STAGE) \
	  ECO_START_DEF=$(CURDIR)/$(TOP_DIR)/final.def ECO_PATCH=$(CURDIR)/eco/eco2-top.eco ECO_EDIT_DEF=$(ECO2_TOP_STAGE)/edit.def \
	  ECO_NETS=$(ECO2_TOP_STAGE)/nets.txt ECO_SCRATCH_DEF=$(ECO2_TOP_STAGE)/scratch.def; \
	$(ECO2_TOP_PNR) flow/eco2/edit.tcl 2>&1 | tee $(ECO2_TOP_STAGE)/edit.log | grep '^eco2:'; \
	$(ECO2_TOP_PNR) flow/eco2/route.tcl > $(ECO2_TOP_STAGE)/route.log 2>&1 || { tail -20 $(ECO2_TOP_STAGE)/route.log; exit 1; }
	grep -E '^eco2:|Total wire length|DRT-0199|ANT-000[12]' $(ECO2_TOP_STAGE)/route.log
	python3 flow/eco2/splice.py --edit $(ECO2_TOP_STAGE)/edit.def --scratch $(ECO2_TOP_STAGE)/scratch.def \
	  --nets $(ECO2_TOP_STAGE)/nets.txt --drc $(ECO2_TOP_STAGE)/route_drc.rpt --out $(ECO2_TOP_STAGE)/route.def \
	  | tee $(ECO2_TOP_STAGE)/splice.log | tail -2

# Database, netlist, the GDS merged with the changed bank, timing and picture
eco2-final-top: eco2-route-top rules-top
	$(call content_stage,eco2-final-top,$(ECO2_TOP_DIR)/final.sha256,$(ECO2_TOP_DIR)/route.sha256 $(TOP_DIR)/rules.sha256 $(ECO2_BANK_ABSTRACT)/rsp_bank.gds \
	  $(ECO2_BANK_ABSTRACT)/rsp_bank_slow.lib $(ECO2_BANK_ABSTRACT)/rsp_bank_fast.lib flow/eco2/write_db.tcl flow/eco2/report.tcl flow/rsp_top/picture.tcl \
	  $(TOP_SDC) tools/eco2.mk,threads=$(TOP_THREADS),$(addprefix $(ECO2_TOP_DIR)/,final.def final.gds final.v))

eco2-final-top-run:
	rm -rf $(ECO2_TOP_WORK) $(addprefix $(ECO2_TOP_DIR)/,final.def final.gds final.v)
	mkdir -p $(ECO2_TOP_RESULTS) $(ECO2_TOP_WORK)/logs/ihp-sg13g2/rsp_top/base
	cp $(ECO2_TOP_STAGE)/route.def $(ECO2_TOP_RESULTS)/6_final.def
	$(ECO2_TOP_ENV); export ECO_LEFS="$$TECH_LEF $$SC_LEF $$ADDITIONAL_LEFS" ECO_DEF=$(ECO2_TOP_RESULTS)/6_final.def \
	  ECO_DB=$(ECO2_TOP_RESULTS)/6_final.odb ECO_NETLIST=$(ECO2_TOP_RESULTS)/6_final.v ECO_SPEF=$(ECO2_TOP_RESULTS)/6_final.spef; \
	  $(ECO2_TOP_PNR) flow/eco2/write_db.tcl > $(ECO2_TOP_DIR)/write_db.log 2>&1 || { tail -20 $(ECO2_TOP_DIR)/write_db.log; exit 1; }
	$(ECO2_TOP_LAYOUT_ORFS) do-gds 2>&1 | tee $(ECO2_TOP_DIR)/gds.log | tail -3
	cp $(ECO2_TOP_RESULTS)/6_final.def $(ECO2_TOP_DIR)/final.def
	cp $(ECO2_TOP_RESULTS)/6_final.gds $(ECO2_TOP_DIR)/final.gds
	cp $(ECO2_TOP_RESULTS)/6_final.v $(ECO2_TOP_DIR)/final.v
	$(ECO2_TOP_ENV); for mode in func shift; do for corner in slow fast; do \
	  libs=$$(eval echo \$$$${corner^^}_LIB_FILES); \
	  ECO_LEVEL=rsp_top ECO_MODE=$$mode STAGE_CORNER=$$corner ECO_LIBS="$$libs" ECO_DB=$(ECO2_TOP_RESULTS)/6_final.odb \
	    ECO_SDC=$$( [ $$mode = func ] && echo $$TOP_FUNC_SDC || echo $$TOP_SHIFT_SDC ) ECO_RULES=$(CURDIR)/$(TOP_DIR)/rules/$$corner.rules \
	    ECO_HOLD_AIM=$(ECO2_HOLD_AIM) $(ECO2_TOP_PNR) flow/eco2/report.tcl > $(ECO2_TOP_DIR)/report_$${mode}_$$corner.log 2>&1 \
	    || { tail -30 $(ECO2_TOP_DIR)/report_$${mode}_$$corner.log; exit 1; }; \
	  grep -E '^(worst slack|eco2:)' $(ECO2_TOP_DIR)/report_$${mode}_$$corner.log; \
	done; done
	$(ECO2_TOP_ENV); PLACED_DEF=$(CURDIR)/$(ECO2_TOP_DIR)/final.def PICTURE=$(CURDIR)/runs/rsp_top_eco2_routed.png QT_QPA_PLATFORM=offscreen \
	  openroad -threads $(TOP_THREADS) -no_init -no_splash -exit flow/rsp_top/picture.tcl > $(ECO2_TOP_DIR)/picture.log 2>&1

signoff-top-eco2: eco2-final-top
	signoff run signoff/rsp_top_eco2.toml -j $(TOP_THREADS) --out build/signoff-top-eco2

# Project checks, simulations and views of the changed layouts
# Each runs in a make of its own, with both ECO layouts, their sign-off runs and the
# patched sources in place of the release's. The placed databases, which the
# utilization is measured on, and the top's chain record are the release's.
eco2_design_files = $(shell python3 -c 'import json, sys; \
  design = json.load(open(sys.argv[1])); print(" ".join(design$(2)["files"]))' $(1))
ECO2_LAYOUT_VARS = CHECK_DIR=$(ECO2_DIR)/checks CHECK_BANK_SIGNOFF=$(BUILD)/signoff-bank-eco2 CHECK_TOP_SIGNOFF=$(BUILD)/signoff-top-eco2 \
  CHECK_BANK_DEFS=$(ECO2_BANK_DIR)/final.def CHECK_TOP_DEFS=$(ECO2_TOP_DIR)/final.def CHECK_BANK_ABSTRACT=$(ECO2_BANK_ABSTRACT)/rsp_bank.lef \
  CHECK_ECO_DEF=$(ECO2_TOP_DIR)/final.def CHECK_RELEASED_DEF=$(TOP_DIR)/final.def
ECO2_SIM_VARS = SIM_DIR=$(ECO2_DIR)/sim SIM_BANK_DEF=$(ECO2_BANK_DIR)/final.def SIM_TOP_DEF=$(ECO2_TOP_DIR)/final.def \
  SIM_BANK_SPEF=$(ECO2_BANK_RESULTS)/6_final.spef SIM_TOP_SPEF=$(ECO2_TOP_RESULTS)/6_final.spef \
  SIM_TOP_SCAN_RECORD=$(TOP_RESULTS)/scan_chains.txt SIM_BANK_LEF=$(ECO2_BANK_ABSTRACT)/rsp_bank.lef \
  SIM_BANK_TYP_LIB=$(ECO2_BANK_ABSTRACT)/rsp_bank_typ.lib SIM_RTL="$(call eco2_design_files,eco/eco2-design.json)" \
  IDLE_BENCH_PACKAGE=$(ECO2_SRC)/rtl/rsp_pkg.sv IDLE_BENCH_FILES="$(ECO2_SRC)/tb/rsp_tb_pkg.sv $(ECO2_SRC)/tb/rsp_tb.sv"
ECO2_VIEWS_VARS = VIEWS_DIR=$(ECO2_DIR)/views VIEWS_BANK_ODB=$(ECO2_BANK_RESULTS)/6_final.odb VIEWS_BANK_DEF=$(ECO2_BANK_DIR)/final.def \
  VIEWS_BANK_GDS=$(ECO2_BANK_DIR)/final.gds VIEWS_BANK_LEF=$(ECO2_BANK_ABSTRACT)/rsp_bank.lef VIEWS_BANK_SIGNOFF=$(BUILD)/signoff-bank-eco2 \
  VIEWS_TOP_ODB=$(ECO2_TOP_RESULTS)/6_final.odb VIEWS_TOP_DEF=$(ECO2_TOP_DIR)/final.def VIEWS_TOP_GDS=$(ECO2_TOP_DIR)/final.gds \
  VIEWS_TOP_SIGNOFF=$(BUILD)/signoff-top-eco2 VIEWS_ECO=
ECO2_IR_VARS = BANK_IR_DIR=$(ECO2_DIR)/analyses/bank-ir BANK_IR_TOP_DEF=$(ECO2_TOP_DIR)/final.def \
  BANK_IR_DB=$(ECO2_BANK_RESULTS)/6_final.odb BANK_IR_ABSTRACT=$(ECO2_BANK_ABSTRACT)/rsp_bank.lef \
  BANK_IR_POWER=$(BUILD)/signoff-bank-eco2/power/instances.tsv

.PHONY: eco2-checks eco2-views eco2-signoff

.PHONY: eco2-layout-checks eco2-sims eco2-ir

eco2-layout-checks:
	$(MAKE) --no-print-directory checks clock-wires changed-layers $(ECO2_LAYOUT_VARS)

eco2-sims:
	status=0; \
	for target in scan-shift four-state idle-ratio; do \
	  $(MAKE) --no-print-directory $$target $(ECO2_SIM_VARS) || status=1; \
	done; \
	exit $$status

eco2-ir:
	$(MAKE) --no-print-directory bank-ir-context $(ECO2_IR_VARS)

eco2-checks:
	status=0; \
	for target in eco2-layout-checks eco2-sims eco2-ir; do \
	  $(MAKE) --no-print-directory $$target || status=1; \
	done; \
	exit $$status

eco2-views:
	$(MAKE) --no-print-directory views $(ECO2_VIEWS_VARS)

# Both ECO levels signed off, then their checks and views, each run even when one before it fails
eco2-signoff:
	status=0; \
	for target in signoff-bank-eco2 signoff-top-eco2 eco2-checks eco2-views; do \
	  $(MAKE) --no-print-directory $$target || status=1; \
	done; \
	exit $$status

# Release 1.4's RTL and the patched RTL, both under the patched testbench, port for
# port and cycle for cycle, but for the ring answers that the change moves
# (tools/sim/eco2_lockstep.sh, scripts/eco2_lockstep_compare.py)
ECO2_LOCKSTEP_RELEASE ?= 450fd4d

.PHONY: eco2-lockstep
eco2-lockstep: eco2-source
	LOCKSTEP_DIR=$(ECO2_DIR)/lockstep LOCKSTEP_RELEASE=$(ECO2_LOCKSTEP_RELEASE) LOCKSTEP_DESIGN=eco/eco2-design.json \
	  LOCKSTEP_JOBS=$(LOCKSTEP_JOBS) LOCKSTEP_SIM=tools/sim/lockstep_run.sh tools/sim/eco2_lockstep.sh
