# Simulation checks

POPPY ?= poppy
SIM_DIR = $(BUILD)/sim
SIM_THREADS := 2

KIT_REF = $(PDK_ROOT)/ihp-sg13g2/libs.ref
KIT_LEF = $(FLOW_HOME)/platforms/ihp-sg13g2/lef
KIT_LIB = $(FLOW_HOME)/platforms/ihp-sg13g2/lib
SIM_MODELS = $(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_udp.v $(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
  $(addprefix $(KIT_REF)/sg13g2_sram/verilog/,RM_IHPSG13_2P_256x32_c2_bm_bist.v RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
  RM_IHPSG13_1P_256x64_c2_bm_bist.v RM_IHPSG13_1P_core_behavioral_bm_bist.v)
SIM_RTL = $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

# Take the newest layout of each level. The top's folders are defined later in
# the make file, so these expand when a recipe runs.
SIM_BANK_DEF ?= $(firstword $(wildcard $(addprefix $(BUILD)/rsp_bank/,final.def 5_route.def 4_cts.def 3_place.def)))
SIM_TOP_DEF ?= $(firstword $(wildcard $(TOP_DIR)/final.def $(addprefix $(TOP_RESULTS)/,5_route.def 4_cts.def 3_place.def)))
SIM_BANK_SPEF ?= $(if $(filter %/final.def,$(SIM_BANK_DEF)),$(wildcard $(BANK_RESULTS)/6_final.spef))
SIM_TOP_SPEF ?= $(if $(filter %/final.def,$(SIM_TOP_DEF)),$(wildcard $(TOP_RESULTS)/6_final.spef))
SIM_TOP_SCAN_RECORD ?= $(TOP_RESULTS)/scan_chains.txt
SIM_BANK_LEF ?= $(BUILD)/rsp_bank/abstract/rsp_bank.lef
SIM_BANK_TYP_LIB ?= $(BUILD)/rsp_bank/abstract/rsp_bank_typ.lib

SIM_BANK_LEFS = $(KIT_LEF)/sg13g2_tech.lef $(KIT_LEF)/sg13g2_stdcell.lef $(KIT_REF)/sg13g2_sram/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef
SIM_TOP_LEFS = $(KIT_LEF)/sg13g2_tech.lef $(KIT_LEF)/sg13g2_stdcell.lef $(KIT_REF)/sg13g2_sram/lef/RM_IHPSG13_1P_256x64_c2_bm_bist.lef $(SIM_BANK_LEF)

# Measure the idle ratio on the top-level testbench unless another workload is named
IDLE_BENCH_FILES ?= tb/rsp_tb_pkg.sv tb/rsp_tb.sv
IDLE_BENCH_PACKAGE ?= rtl/rsp_pkg.sv
IDLE_BENCH_TOP ?= rsp_tb
IDLE_BENCH_ARGS ?= +test=workload
IDLE_LIMIT_PCT := 15

export POPPY SIM_THREADS SIM_MODELS

.PHONY: sim-netlist-bank sim-netlist-bank-run sim-netlist-top sim-netlist-top-run scan-shift four-state idle-ratio power-study rtl-lockstep bench-lockstep \
  reset-skew

# Write the netlist and chain record of each level from a copy of its newest layout
sim-netlist-bank:
	@test -n "$(SIM_BANK_DEF)" || { echo "CHECK sim-netlist FAIL no layout of rsp_bank"; exit 1; }
	$(call content_stage,sim-netlist-bank,$(SIM_DIR)/rsp_bank/netlist.hash,$(SIM_BANK_DEF) $(SIM_BANK_SPEF) $(SIM_BANK_LEFS) \
	  tools/sim/netlist.tcl tools/sim.mk,$(SIM_BANK_DEF) $(SIM_BANK_SPEF),$(addprefix $(SIM_DIR)/rsp_bank/,rsp_bank.v chains.txt layout.def))

sim-netlist-bank-run:
	rm -rf $(SIM_DIR)/rsp_bank
	mkdir -p $(SIM_DIR)/rsp_bank
	cp $(SIM_BANK_DEF) $(SIM_DIR)/rsp_bank/layout.def
	$(if $(SIM_BANK_SPEF),cp $(SIM_BANK_SPEF) $(SIM_DIR)/rsp_bank/layout.spef)
	echo "$(SIM_BANK_DEF) $(SIM_BANK_SPEF)" > $(SIM_DIR)/rsp_bank/source.txt
	SIM_LEFS="$(SIM_BANK_LEFS)" SIM_DEF=$(SIM_DIR)/rsp_bank/layout.def SIM_NETLIST=$(SIM_DIR)/rsp_bank/rsp_bank.v \
	  SIM_CHAINS=$(SIM_DIR)/rsp_bank/chains.txt \
	  $(OPENROAD) -threads $(SIM_THREADS) -no_init -no_splash -exit tools/sim/netlist.tcl > $(SIM_DIR)/rsp_bank/netlist.log 2>&1 \
	  || { tail -5 $(SIM_DIR)/rsp_bank/netlist.log; exit 1; }
	grep '^netlist:' $(SIM_DIR)/rsp_bank/netlist.log

sim-netlist-top:
	@test -n "$(SIM_TOP_DEF)" || { echo "CHECK sim-netlist FAIL no layout of rsp_top"; exit 1; }
	$(call content_stage,sim-netlist-top,$(SIM_DIR)/rsp_top/netlist.hash,$(SIM_TOP_DEF) $(SIM_TOP_SPEF) $(SIM_TOP_LEFS) $(SIM_TOP_SCAN_RECORD) \
	  tools/sim/netlist.tcl tools/sim.mk,$(SIM_TOP_DEF) $(SIM_TOP_SPEF),$(addprefix $(SIM_DIR)/rsp_top/,rsp_top.v chains.txt layout.def scan_chains.txt))

sim-netlist-top-run:
	rm -rf $(SIM_DIR)/rsp_top
	mkdir -p $(SIM_DIR)/rsp_top
	cp $(SIM_TOP_DEF) $(SIM_DIR)/rsp_top/layout.def
	$(if $(SIM_TOP_SPEF),cp $(SIM_TOP_SPEF) $(SIM_DIR)/rsp_top/layout.spef)
	cp $(SIM_TOP_SCAN_RECORD) $(SIM_DIR)/rsp_top/scan_chains.txt
	echo "$(SIM_TOP_DEF) $(SIM_TOP_SPEF)" > $(SIM_DIR)/rsp_top/source.txt
	SIM_LEFS="$(SIM_TOP_LEFS)" SIM_DEF=$(SIM_DIR)/rsp_top/layout.def SIM_NETLIST=$(SIM_DIR)/rsp_top/rsp_top.v \
	  SIM_CHAINS=$(SIM_DIR)/rsp_top/chains.txt \
	  $(OPENROAD) -threads $(SIM_THREADS) -no_init -no_splash -exit tools/sim/netlist.tcl > $(SIM_DIR)/rsp_top/netlist.log 2>&1 \
	  || { tail -5 $(SIM_DIR)/rsp_top/netlist.log; exit 1; }
	grep '^netlist:' $(SIM_DIR)/rsp_top/netlist.log

# Run the checks afresh each time, since each takes seconds to minutes
scan-shift: sim-netlist-bank sim-netlist-top
	SIM_WORK=$(SIM_DIR)/scan_shift SIM_BANK=$(SIM_DIR)/rsp_bank SIM_TOP=$(SIM_DIR)/rsp_top \
	  tools/sim/scan_shift.sh

four-state: sim-netlist-bank sim-netlist-top
	SIM_WORK=$(SIM_DIR)/four_state SIM_RTL="$(SIM_RTL)" SIM_BANK=$(SIM_DIR)/rsp_bank SIM_TOP=$(SIM_DIR)/rsp_top \
	  tools/sim/four_state.sh

idle-ratio: sim-netlist-bank sim-netlist-top
	SIM_WORK=$(SIM_DIR)/idle_ratio SIM_BANK=$(SIM_DIR)/rsp_bank SIM_TOP=$(SIM_DIR)/rsp_top \
	  BENCH_FILES="$(IDLE_BENCH_PACKAGE) $(IDLE_BENCH_FILES)" BENCH_TOP=$(IDLE_BENCH_TOP) BENCH_ARGS="$(IDLE_BENCH_ARGS)" \
	  OPENROAD=$(OPENROAD) LIMIT_PCT=$(IDLE_LIMIT_PCT) RC_SCRIPT=$(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl \
	  BANK_LEFS="$(SIM_BANK_LEFS)" TOP_LEFS="$(SIM_TOP_LEFS)" \
	  BANK_LIBS="$(KIT_LIB)/sg13g2_stdcell_typ_1p20V_25C.lib $(KIT_REF)/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_typ_1p20V_25C.lib" \
	  TOP_LIBS="$(KIT_LIB)/sg13g2_stdcell_typ_1p20V_25C.lib $(KIT_REF)/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_typ_1p20V_25C.lib $(SIM_BANK_TYP_LIB)" \
	  BANK_SDC=constraints/rsp_bank.sdc TOP_SDC=constraints/rsp_top.func.sdc \
	  tools/sim/idle_ratio.sh

# Break each level's power down by cell from the windows that idle-ratio dumped.
# Bank 0 stands for all four, since the banks differ by under 0.2%.
POWER_STUDY_DIR = $(SIM_DIR)/power_study
# Give --no-items on a layout that no longer holds release 1.2's registers
POWER_STUDY_ARGS ?=
POWER_STUDY_BANK_LIBS = $(KIT_LIB)/sg13g2_stdcell_typ_1p20V_25C.lib $(KIT_REF)/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_typ_1p20V_25C.lib
POWER_STUDY_TOP_LIBS = $(KIT_LIB)/sg13g2_stdcell_typ_1p20V_25C.lib $(KIT_REF)/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_typ_1p20V_25C.lib $(SIM_BANK_TYP_LIB)

power-study:
	@for file in $(SIM_DIR)/idle_ratio/load.vcd $(SIM_DIR)/idle_ratio/idle.vcd \
	  $(addprefix $(SIM_DIR)/rsp_bank/,layout.def layout.spef) $(addprefix $(SIM_DIR)/rsp_top/,layout.def layout.spef); do \
	  test -s $$file || { echo "power-study: $$file is missing, run make idle-ratio first"; exit 1; }; \
	done
	mkdir -p $(POWER_STUDY_DIR)/rsp_bank $(POWER_STUDY_DIR)/rsp_top
	POWER_LEVEL=rsp_bank POWER_SCOPE='$(IDLE_BENCH_TOP)/dut/g_bank[0].u_bank' POWER_LEFS="$(SIM_BANK_LEFS)" \
	  POWER_LIBS="$(POWER_STUDY_BANK_LIBS)" POWER_SDC=constraints/rsp_bank.sdc \
	  POWER_DEF=$(SIM_DIR)/rsp_bank/layout.def POWER_SPEF=$(SIM_DIR)/rsp_bank/layout.spef \
	  POWER_LOAD_VCD=$(SIM_DIR)/idle_ratio/load.vcd POWER_IDLE_VCD=$(SIM_DIR)/idle_ratio/idle.vcd \
	  POWER_OUT=$(POWER_STUDY_DIR)/rsp_bank/cells.csv POWER_NETS_OUT=$(POWER_STUDY_DIR)/rsp_bank/nets.csv \
	  timeout 1800 $(OPENROAD) -threads $(SIM_THREADS) -no_init -no_splash -exit scripts/power_study.tcl \
	  > $(POWER_STUDY_DIR)/rsp_bank/power_study.log 2>&1 || { tail -5 $(POWER_STUDY_DIR)/rsp_bank/power_study.log; exit 1; }
	grep '^power-study:' $(POWER_STUDY_DIR)/rsp_bank/power_study.log
	POWER_LEVEL=rsp_top POWER_SCOPE=$(IDLE_BENCH_TOP)/dut POWER_LEFS="$(SIM_TOP_LEFS)" \
	  POWER_LIBS="$(POWER_STUDY_TOP_LIBS)" POWER_SDC=constraints/rsp_top.func.sdc \
	  POWER_DEF=$(SIM_DIR)/rsp_top/layout.def POWER_SPEF=$(SIM_DIR)/rsp_top/layout.spef \
	  POWER_LOAD_VCD=$(SIM_DIR)/idle_ratio/load.vcd POWER_IDLE_VCD=$(SIM_DIR)/idle_ratio/idle.vcd \
	  POWER_OUT=$(POWER_STUDY_DIR)/rsp_top/cells.csv POWER_NETS_OUT=$(POWER_STUDY_DIR)/rsp_top/nets.csv \
	  timeout 1800 $(OPENROAD) -threads $(SIM_THREADS) -no_init -no_splash -exit scripts/power_study.tcl \
	  > $(POWER_STUDY_DIR)/rsp_top/power_study.log 2>&1 || { tail -5 $(POWER_STUDY_DIR)/rsp_top/power_study.log; exit 1; }
	grep '^power-study:' $(POWER_STUDY_DIR)/rsp_top/power_study.log
	python3 scripts/power_study.py --level rsp_bank $(POWER_STUDY_ARGS) $(POWER_STUDY_DIR)/rsp_bank/cells.csv $(POWER_STUDY_DIR)/rsp_bank/nets.csv \
	  > $(POWER_STUDY_DIR)/rsp_bank/tables.rst
	python3 scripts/power_study.py --level rsp_top $(POWER_STUDY_ARGS) $(POWER_STUDY_DIR)/rsp_top/cells.csv $(POWER_STUDY_DIR)/rsp_top/nets.csv \
	  > $(POWER_STUDY_DIR)/rsp_top/tables.rst
	@echo "power-study: tables in $(POWER_STUDY_DIR)/rsp_bank/tables.rst and $(POWER_STUDY_DIR)/rsp_top/tables.rst"

# Compare the bench's port traces of this checkout's RTL with release 1.2's
LOCKSTEP_RELEASE ?= 09fac9f
LOCKSTEP_RTL ?= rtl
LOCKSTEP_JOBS := 8

rtl-lockstep:
	LOCKSTEP_DIR=$(SIM_DIR)/lockstep LOCKSTEP_RELEASE=$(LOCKSTEP_RELEASE) LOCKSTEP_RTL=$(LOCKSTEP_RTL) \
	  LOCKSTEP_BENCH= LOCKSTEP_JOBS=$(LOCKSTEP_JOBS) LOCKSTEP_SIM=tools/sim/lockstep_run.sh \
	  scripts/rtl_lockstep.sh

# Compare this checkout's testbench with an earlier one's on this RTL. Each earlier
# run must be a prefix of the same run now.
LOCKSTEP_BENCH ?= 9c577bb

bench-lockstep:
	LOCKSTEP_DIR=$(SIM_DIR)/bench_lockstep LOCKSTEP_RELEASE=HEAD LOCKSTEP_RTL=$(LOCKSTEP_RTL) \
	  LOCKSTEP_BENCH=$(LOCKSTEP_BENCH) LOCKSTEP_JOBS=$(LOCKSTEP_JOBS) LOCKSTEP_SIM=tools/sim/lockstep_run.sh \
	  scripts/rtl_lockstep.sh

# Run the reset tests with each reset synchronizer, and then all of them, taking
# their input an edge late. SKEW_RTL_FILES names another RTL file list.
SKEW_JOBS ?= 8
SKEW_TESTS ?= reset_min reset_alone profile fifo_reset ring
SKEW_RTL_FILES ?=
SKEW_INSTANCES ?=

reset-skew:
	SKEW_WORK=$(SIM_DIR)/reset_skew SKEW_JOBS=$(SKEW_JOBS) SKEW_TESTS="$(SKEW_TESTS)" \
	  SKEW_RTL_FILES=$(SKEW_RTL_FILES) SKEW_INSTANCES="$(SKEW_INSTANCES)" tools/sim/reset_skew.sh
