# Project checks: flat timing, clock skew, hold buffers, utilization

CHECK_DIR := $(BUILD)/checks
CHECK_THREADS := 2
CHECK_PLATFORM := $(FLOW_HOME)/platforms/ihp-sg13g2
CHECK_SRAM_DIR := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
CHECK_BANK_SRAM := RM_IHPSG13_2P_256x32_c2_bm_bist
CHECK_PROFILE_SRAM := RM_IHPSG13_1P_256x64_c2_bm_bist

# Libraries and views
CHECK_LIBS_SLOW := $(CHECK_PLATFORM)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(CHECK_SRAM_DIR)/lib/$(CHECK_BANK_SRAM)_slow_1p08V_125C.lib $(CHECK_SRAM_DIR)/lib/$(CHECK_PROFILE_SRAM)_slow_1p08V_125C.lib
CHECK_LIBS_FAST := $(CHECK_PLATFORM)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
  $(CHECK_SRAM_DIR)/lib/$(CHECK_BANK_SRAM)_fast_1p32V_m55C.lib $(CHECK_SRAM_DIR)/lib/$(CHECK_PROFILE_SRAM)_fast_1p32V_m55C.lib
CHECK_BANK_ABSTRACT ?= $(BUILD)/rsp_bank/abstract/rsp_bank.lef
CHECK_CELL_LEFS := $(CHECK_PLATFORM)/lef/sg13g2_tech.lef $(CHECK_PLATFORM)/lef/sg13g2_stdcell.lef
CHECK_BANK_LEFS := $(CHECK_CELL_LEFS) $(CHECK_SRAM_DIR)/lef/$(CHECK_BANK_SRAM).lef
CHECK_TOP_LEFS := $(CHECK_CELL_LEFS) $(CHECK_SRAM_DIR)/lef/$(CHECK_PROFILE_SRAM).lef $(CHECK_BANK_ABSTRACT)
CHECK_SDC_FUNC := constraints/rsp_top.func.sdc
CHECK_SDC_SHIFT := constraints/rsp_top.shift.sdc

# Each level's databases, latest stage first
CHECK_TOP_RESULTS ?= $(BUILD)/rsp_top/flow/results/ihp-sg13g2/rsp_top/base
CHECK_BANK_SIGNOFF ?= $(BUILD)/signoff-bank
CHECK_TOP_SIGNOFF ?= $(BUILD)/signoff-top
CHECK_BANK_DEFS ?= $(BUILD)/rsp_bank/final.def $(BUILD)/rsp_bank/4_cts.def $(BUILD)/rsp_bank/3_place.def
CHECK_TOP_DEFS ?= $(BUILD)/rsp_top/final.def $(CHECK_TOP_RESULTS)/4_cts.def $(CHECK_TOP_RESULTS)/3_place.def
CHECK_BANK_GLOBAL ?= $(BUILD)/rsp_bank/3_3_place_gp.def
CHECK_TOP_GLOBAL ?= $(CHECK_TOP_RESULTS)/3_3_place_gp.def

# Stage of a DEF by its name
def_stage = $(if $(filter final.def,$(notdir $(1))),routed,$(if $(filter 4_cts.def,$(notdir $(1))),cts,placed))

# A whole sign-off run's netlist and parasitics, where all three exist
# Sign-off names each parasitic file after its corner's Liberty.
CHECK_SPEF_SLOW := slow_1p08V_125C.spef
CHECK_SPEF_FAST := fast_1p32V_m40C.spef
signoff_files = $(addprefix $(1)/,layout/final.v parasitics/$(CHECK_SPEF_SLOW) parasitics/$(CHECK_SPEF_FAST))
signoff_ready = $(if $(filter 3,$(words $(wildcard $(call signoff_files,$(1))))),signoff)

CHECK_BANK_DEF := $(firstword $(wildcard $(CHECK_BANK_DEFS)) $(lastword $(CHECK_BANK_DEFS)))
CHECK_TOP_DEF := $(firstword $(wildcard $(CHECK_TOP_DEFS)) $(lastword $(CHECK_TOP_DEFS)))
CHECK_BANK_KIND := $(or $(call signoff_ready,$(CHECK_BANK_SIGNOFF)),$(call def_stage,$(CHECK_BANK_DEF)))
CHECK_TOP_KIND := $(or $(call signoff_ready,$(CHECK_TOP_SIGNOFF)),$(call def_stage,$(CHECK_TOP_DEF)))
CHECK_BANK_VIEW_INPUTS := $(if $(filter signoff,$(CHECK_BANK_KIND)),$(call signoff_files,$(CHECK_BANK_SIGNOFF)),$(wildcard $(CHECK_BANK_DEF) $(CHECK_BANK_LEFS)))
CHECK_TOP_VIEW_INPUTS := $(if $(filter signoff,$(CHECK_TOP_KIND)),$(call signoff_files,$(CHECK_TOP_SIGNOFF)),$(wildcard $(CHECK_TOP_DEF) $(CHECK_TOP_LEFS)))

CHECK_ENV = CHECK_DIR=$(CHECK_DIR) CHECK_THREADS=$(CHECK_THREADS) \
  SDC_FUNC=$(CHECK_SDC_FUNC) SDC_SHIFT=$(CHECK_SDC_SHIFT) \
  LIBS_SLOW="$(CHECK_LIBS_SLOW)" LIBS_FAST="$(CHECK_LIBS_FAST)" \
  BANK_LEFS="$(CHECK_BANK_LEFS)" TOP_LEFS="$(CHECK_TOP_LEFS)" \
  BANK_DEF=$(CHECK_BANK_DEF) TOP_DEF=$(CHECK_TOP_DEF) \
  BANK_GLOBAL_DEF=$(CHECK_BANK_GLOBAL) TOP_GLOBAL_DEF=$(CHECK_TOP_GLOBAL) \
  $(if $(CHECK_ECO_DEF),ECO_ROUTED_DEF=$(CHECK_ECO_DEF) RELEASED_ROUTED_DEF=$(CHECK_RELEASED_DEF))

# Netlist and parasitics of one level, linked from sign-off or estimated from a DEF
# A level without a DEF gets no view, and the checks that read it fail.
# $(call check_view,LEVEL,KIND,SIGNOFF_DIR,DEF,LEFS)
define check_view
	@rm -rf $(CHECK_DIR)/views/$(1)
	@mkdir -p $(CHECK_DIR)/views/$(1)
	@echo "$(1): $(2) view"
	@if [ "$(2)" = signoff ]; then \
	  ln -s $(abspath $(3))/layout/final.v $(CHECK_DIR)/views/$(1)/netlist.v; \
	  ln -s $(abspath $(3))/parasitics/$(CHECK_SPEF_SLOW) $(CHECK_DIR)/views/$(1)/slow.spef; \
	  ln -s $(abspath $(3))/parasitics/$(CHECK_SPEF_FAST) $(CHECK_DIR)/views/$(1)/fast.spef; \
	  echo "signed-off $(abspath $(3)), extracted parasitics" > $(CHECK_DIR)/views/$(1)/source.txt; \
	elif [ ! -f "$(4)" ]; then \
	  echo "no DEF at $(4)" > $(CHECK_DIR)/views/$(1)/source.txt; \
	else \
	  FLAT_SESSION=view VIEW_DIR=$(CHECK_DIR)/views/$(1) LEVEL_DEF=$(4) LEVEL_STAGE=$(2) LEVEL_LEFS="$(5)" \
	    LEVEL_LIBS="$(CHECK_LIBS_SLOW)" RC_FILE=$(CHECK_PLATFORM)/setRC.tcl \
	    openroad -threads $(CHECK_THREADS) -no_init -no_splash -exit scripts/flat_timing.tcl > $(CHECK_DIR)/views/$(1).log 2>&1 \
	    || { tail -20 $(CHECK_DIR)/views/$(1).log; exit 1; }; \
	fi
	@cat $(CHECK_DIR)/views/$(1)/source.txt
endef

# Run one check script, and show the verdict of a run that is kept
# A missing input is left out of the hash, so that the script runs and reports it.
# $(call check_stage,TARGET,SCRIPT,INPUTS)
define check_stage
	$(call content_stage,$(1),$(CHECK_DIR)/$(basename $(notdir $(2))).hash,$(2) $(3) scripts/checks.mk,threads=$(CHECK_THREADS),$(CHECK_DIR)/$(basename $(notdir $(2))).log)
	@grep -h "^CHECK " $(CHECK_DIR)/$(basename $(notdir $(2))).log | sed "s/^/$(1): /"
endef

define check_run
	@mkdir -p $(CHECK_DIR)
	@echo "$(1): $(CHECK_THREADS) threads, log in $(CHECK_DIR)/$(basename $(notdir $(1))).log"
	@$(CHECK_ENV) tclsh $(1) 2>&1 | tee $(CHECK_DIR)/$(basename $(notdir $(1))).log
endef

.PHONY: checks flat-timing flat-timing-run clock-skew clock-skew-run hold-buffers hold-buffers-run \
  utilization utilization-run check-views check-view-bank check-view-bank-run check-view-top check-view-top-run

check-views: check-view-bank check-view-top

check-view-bank:
	$(call content_stage,check-view-bank,$(CHECK_DIR)/views/rsp_bank.hash,$(CHECK_BANK_VIEW_INPUTS) scripts/flat_timing.tcl,$(CHECK_BANK_KIND),$(addprefix $(CHECK_DIR)/views/rsp_bank/,netlist.v slow.spef fast.spef source.txt))

check-view-bank-run:
	$(call check_view,rsp_bank,$(CHECK_BANK_KIND),$(CHECK_BANK_SIGNOFF),$(CHECK_BANK_DEF),$(CHECK_BANK_LEFS))

check-view-top:
	$(call content_stage,check-view-top,$(CHECK_DIR)/views/rsp_top.hash,$(CHECK_TOP_VIEW_INPUTS) scripts/flat_timing.tcl,$(CHECK_TOP_KIND),$(addprefix $(CHECK_DIR)/views/rsp_top/,netlist.v slow.spef fast.spef source.txt))

check-view-top-run:
	$(call check_view,rsp_top,$(CHECK_TOP_KIND),$(CHECK_TOP_SIGNOFF),$(CHECK_TOP_DEF),$(CHECK_TOP_LEFS))

CHECK_FLAT_INPUTS = $(CHECK_DIR)/views/rsp_bank.hash $(CHECK_DIR)/views/rsp_top.hash \
  $(CHECK_SDC_FUNC) $(CHECK_SDC_SHIFT) $(CHECK_LIBS_SLOW) $(CHECK_LIBS_FAST)

# Flat setup and hold in both modes at both corners
flat-timing: check-views
	$(call check_stage,flat-timing,scripts/flat_timing.tcl,$(CHECK_FLAT_INPUTS))

flat-timing-run:
	$(call check_run,scripts/flat_timing.tcl)

# clk_core skew and insertion over both levels, flat
clock-skew: check-views
	$(call check_stage,clock-skew,scripts/clock_skew.tcl,$(CHECK_FLAT_INPUTS) scripts/flat_timing.tcl)

clock-skew-run:
	$(call check_run,scripts/clock_skew.tcl)

# Hold-buffer area of each level by crossing class
hold-buffers:
	$(call check_stage,hold-buffers,scripts/hold_buffers.tcl,$(wildcard $(CHECK_BANK_DEF) $(CHECK_TOP_DEF) $(CHECK_BANK_LEFS) $(CHECK_TOP_LEFS)) $(CHECK_SDC_FUNC) $(CHECK_LIBS_SLOW))

hold-buffers-run:
	$(call check_run,scripts/hold_buffers.tcl)

# Utilization of each level after global placement
utilization:
	$(call check_stage,utilization,scripts/utilization.tcl,$(wildcard $(CHECK_BANK_GLOBAL) $(CHECK_TOP_GLOBAL) $(CHECK_BANK_LEFS) $(CHECK_TOP_LEFS) $(CHECK_ECO_DEF) $(CHECK_RELEASED_DEF)))

utilization-run:
	$(call check_run,scripts/utilization.tcl)

# Spare cell report of both routed levels
CHECK_SPARE_ENV = REPOSITORY_DIR=$(CURDIR) BANK_CONFIG=flow/rsp_bank/config.mk TOP_CONFIG=flow/rsp_top/config.mk \
  BANK_LIMITS=signoff/rsp_bank.limits.toml TOP_LIMITS=signoff/rsp_top.limits.toml
CHECK_SPARE_INPUTS = scripts/spare_report.tcl flow/spare/group.tcl flow/rsp_bank/config.mk flow/rsp_top/config.mk
spare-report:
	$(call check_stage,spare-report,scripts/spare_report.tcl,$(wildcard $(CHECK_SPARE_INPUTS) $(CHECK_BANK_DEF) $(CHECK_TOP_DEF) $(CHECK_BANK_LEFS) $(CHECK_TOP_LEFS)))

spare-report-run:
	@mkdir -p $(CHECK_DIR)
	@$(CHECK_ENV) $(CHECK_SPARE_ENV) SPARE_LEVELS="rsp_bank rsp_top" BANK_SPARE_DEF=$(CHECK_BANK_DEF) TOP_SPARE_DEF=$(CHECK_TOP_DEF) \
	  tclsh scripts/spare_report.tcl 2>&1 | tee $(CHECK_DIR)/spare_report.log
	python3 scripts/spare_picture.py $(CHECK_BANK_DEF) runs/rsp_bank_spares.png --lef $(CHECK_SRAM_DIR)/lef/$(CHECK_BANK_SRAM).lef
	python3 scripts/spare_picture.py $(CHECK_TOP_DEF) runs/rsp_top_spares.png \
	  --lef $(CHECK_SRAM_DIR)/lef/$(CHECK_PROFILE_SRAM).lef --lef $(CHECK_BANK_ABSTRACT)

# Driver of each bank's clock pin on the routed top
clock-entry:
	$(call check_stage,clock-entry,scripts/clock_entry.tcl,$(wildcard $(CHECK_TOP_DEF) $(CHECK_TOP_LEFS)))

clock-entry-run:
	@mkdir -p $(CHECK_DIR)
	@LEVEL_DEF=$(CHECK_TOP_DEF) LEVEL_LEFS="$(CHECK_TOP_LEFS)" openroad -threads $(CHECK_THREADS) -no_init -no_splash -exit \
	  scripts/clock_entry.tcl 2>&1 | grep -v "^\[INFO" | tee $(CHECK_DIR)/clock_entry.log

# The bank's report on its globally placed DEF, where CI ends
spare-report-bank: place-global-bank
	@mkdir -p $(CHECK_DIR)
	@$(CHECK_ENV) $(CHECK_SPARE_ENV) SPARE_LEVELS=rsp_bank BANK_SPARE_DEF=$(CHECK_BANK_GLOBAL) \
	  tclsh scripts/spare_report.tcl 2>&1 | tee $(CHECK_DIR)/spare_report_bank.log
	@grep -q "^CHECK spare PASS" $(CHECK_DIR)/spare_report_bank.log

# The report must fail on a bank with one spare cell moved and another removed
CHECK_SPARE_BAD := $(CHECK_DIR)/spare_bad
spare-report-bad: place-global-bank
	@rm -rf $(CHECK_SPARE_BAD)
	@mkdir -p $(CHECK_SPARE_BAD)
	python3 scripts/spare_bad_def.py $(CHECK_BANK_GLOBAL) $(CHECK_SPARE_BAD)/bad.def
	@$(CHECK_ENV) $(CHECK_SPARE_ENV) SPARE_LEVELS=rsp_bank BANK_SPARE_DEF=$(CHECK_SPARE_BAD)/bad.def \
	  tclsh scripts/spare_report.tcl > $(CHECK_SPARE_BAD)/report.log 2>&1 || true
	@grep -E "^CHECK|is missing|planned at" $(CHECK_SPARE_BAD)/report.log
	@grep -q "^CHECK spare FAIL rsp_bank has 39 of 39 groups, 1 cells missing, 1 moved" $(CHECK_SPARE_BAD)/report.log
	@echo "spare-report-bad: the report fails on the moved and the removed cell, as it must"

# ECO 2 (release 1.4.1): clock wires and changed layers, start against ECO
# Each level's start is release 1.4's routed database and its ECO the spliced
# one under build/eco2. A missing file is left out of the hash, so that the
# script runs and fails on it.
ECO2_CHECK_DIR := $(BUILD)/eco2/checks
ECO2_START_BANK_DEF ?= $(BUILD)/rsp_bank/final.def
ECO2_BANK_DEF ?= $(BUILD)/eco2/rsp_bank/final.def
ECO2_START_TOP_DEF ?= $(BUILD)/rsp_top/final.def
ECO2_TOP_DEF ?= $(BUILD)/eco2/rsp_top/final.def
ECO2_START_BANK_GDS ?= $(BUILD)/rsp_bank/final.gds
ECO2_BANK_GDS ?= $(BUILD)/eco2/rsp_bank/final.gds
ECO2_START_TOP_GDS ?= $(BUILD)/rsp_top/final.gds
ECO2_TOP_GDS ?= $(BUILD)/eco2/rsp_top/final.gds
CHANGED_LAYERS_JOBS ?= 6
PYTHON_EXE ?= /opt/eda/bin/python3
CHANGED_LAYERS_LYP := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp
ECO2_CLOCK_WIRES_INPUTS = $(ECO2_START_BANK_DEF) $(ECO2_BANK_DEF) $(ECO2_START_TOP_DEF) $(ECO2_TOP_DEF)
ECO2_CHANGED_LAYERS_INPUTS = $(ECO2_START_BANK_GDS) $(ECO2_BANK_GDS) $(ECO2_START_TOP_GDS) $(ECO2_TOP_GDS)

# $(call eco2_check,TARGET,LOG,INPUTS,SCRIPT)
define eco2_check
	$(call content_stage,$(1),$(ECO2_CHECK_DIR)/$(2).hash,$(wildcard $(3)) $(4) scripts/checks.mk,$(3),$(ECO2_CHECK_DIR)/$(2).log)
	@grep -h "^CHECK " $(ECO2_CHECK_DIR)/$(2).log | sed "s/^/$(1): /"
endef

.PHONY: clock-wires clock-wires-run clock-wires-bad changed-layers changed-layers-run changed-layers-bad \
  reset-skew-bad

# Every clock net of each level wire by wire; the other rerouted nets are
# listed in rerouted_<level>.txt for the ECO record
clock-wires:
	$(call eco2_check,clock-wires,clock_wires,$(ECO2_CLOCK_WIRES_INPUTS),scripts/clock_wires.py)

clock-wires-run:
	@mkdir -p $(ECO2_CHECK_DIR)
	@status=0; \
	for level in rsp_bank rsp_top; do \
	  if [ $$level = rsp_bank ]; then files="$(ECO2_START_BANK_DEF) $(ECO2_BANK_DEF)"; \
	  else files="$(ECO2_START_TOP_DEF) $(ECO2_TOP_DEF)"; fi; \
	  python3 scripts/clock_wires.py --level $$level $$files --rerouted $(ECO2_CHECK_DIR)/rerouted_$$level.txt \
	    2>&1 | tee $(ECO2_CHECK_DIR)/clock_wires_$$level.log || status=1; \
	done; \
	cat $(ECO2_CHECK_DIR)/clock_wires_rsp_bank.log $(ECO2_CHECK_DIR)/clock_wires_rsp_top.log > $(ECO2_CHECK_DIR)/clock_wires.log; \
	exit $$status

# Metal and via layers changed at each level: the bank's top cell, and the
# top's own shapes and its whole layout with the four banks (the mask count)
changed-layers:
	$(call eco2_check,changed-layers,changed_layers,$(ECO2_CHANGED_LAYERS_INPUTS),scripts/changed_layers.py)

changed-layers-run:
	@mkdir -p $(ECO2_CHECK_DIR)
	@status=0; \
	$(PYTHON_EXE) scripts/changed_layers.py --level rsp_bank $(ECO2_START_BANK_GDS) $(ECO2_BANK_GDS) \
	  --lyp $(CHANGED_LAYERS_LYP) --jobs $(CHANGED_LAYERS_JOBS) --report $(ECO2_CHECK_DIR)/changed_layers_rsp_bank.txt || status=1; \
	$(PYTHON_EXE) scripts/changed_layers.py --level rsp_top $(ECO2_START_TOP_GDS) $(ECO2_TOP_GDS) --exclude-cell rsp_bank \
	  --lyp $(CHANGED_LAYERS_LYP) --jobs $(CHANGED_LAYERS_JOBS) --report $(ECO2_CHECK_DIR)/changed_layers_rsp_top.txt || status=1; \
	cat $(ECO2_CHECK_DIR)/changed_layers_rsp_bank.txt $(ECO2_CHECK_DIR)/changed_layers_rsp_top.txt > $(ECO2_CHECK_DIR)/changed_layers.log; \
	exit $$status

# Both must pass on a copy of the start and fail on a bad copy, at the level
# ECO2_BAD_LEVEL (rsp_bank, or rsp_top with its large files)
ECO2_BAD_LEVEL ?= rsp_bank
ECO2_BAD_DIR = $(ECO2_CHECK_DIR)/bad_$(ECO2_BAD_LEVEL)
ECO2_BAD_DEF = $(if $(filter rsp_top,$(ECO2_BAD_LEVEL)),$(ECO2_START_TOP_DEF),$(ECO2_START_BANK_DEF))
ECO2_BAD_GDS = $(if $(filter rsp_top,$(ECO2_BAD_LEVEL)),$(ECO2_START_TOP_GDS),$(ECO2_START_BANK_GDS))
# At the top the metal shape moves inside the bank cell: only the whole view sees it
ECO2_BAD_CELL = $(ECO2_BAD_LEVEL:rsp_top=rsp_bank)
ECO2_BAD_EXCLUDE = $(if $(filter rsp_top,$(ECO2_BAD_LEVEL)),--exclude-cell rsp_bank)
ECO2_CHANGED_LAYERS = $(PYTHON_EXE) scripts/changed_layers.py --level $(ECO2_BAD_LEVEL) $(ECO2_BAD_EXCLUDE) \
  --lyp $(CHANGED_LAYERS_LYP) --jobs $(CHANGED_LAYERS_JOBS)

clock-wires-bad:
	@rm -rf $(ECO2_BAD_DIR)/clock_wires
	@mkdir -p $(ECO2_BAD_DIR)/clock_wires
	cp $(ECO2_BAD_DEF) $(ECO2_BAD_DIR)/clock_wires/copy.def
	@python3 scripts/clock_wires.py --level $(ECO2_BAD_LEVEL) $(ECO2_BAD_DEF) $(ECO2_BAD_DIR)/clock_wires/copy.def \
	  > $(ECO2_BAD_DIR)/clock_wires/copy.log 2>&1 || { tail -5 $(ECO2_BAD_DIR)/clock_wires/copy.log; exit 1; }
	@grep "^CHECK" $(ECO2_BAD_DIR)/clock_wires/copy.log
	python3 scripts/clock_wires_bad_def.py $(ECO2_BAD_DEF) $(ECO2_BAD_DIR)/clock_wires/bad.def $(ECO2_BAD_DIR)/clock_wires/net.txt
	@if python3 scripts/clock_wires.py --level $(ECO2_BAD_LEVEL) $(ECO2_BAD_DEF) $(ECO2_BAD_DIR)/clock_wires/bad.def \
	  > $(ECO2_BAD_DIR)/clock_wires/bad.log 2>&1; then echo "clock-wires-bad: the check passed on the moved wire"; exit 1; fi
	@grep -E "^CHECK|differs" $(ECO2_BAD_DIR)/clock_wires/bad.log
	@grep -q "clock net $$(cat $(ECO2_BAD_DIR)/clock_wires/net.txt) differs" $(ECO2_BAD_DIR)/clock_wires/bad.log
	@grep -q "^CHECK clock-wires FAIL $(ECO2_BAD_LEVEL): [0-9]* clock nets, 1 differ, 0 missing" $(ECO2_BAD_DIR)/clock_wires/bad.log
	@echo "clock-wires-bad: the check passes on the copy and fails on the one moved clock wire, as it must"

changed-layers-bad:
	@rm -rf $(ECO2_BAD_DIR)/changed_layers
	@mkdir -p $(ECO2_BAD_DIR)/changed_layers
	cp $(ECO2_BAD_GDS) $(ECO2_BAD_DIR)/changed_layers/copy.gds
	@$(ECO2_CHANGED_LAYERS) $(ECO2_BAD_GDS) $(ECO2_BAD_DIR)/changed_layers/copy.gds \
	  > $(ECO2_BAD_DIR)/changed_layers/copy.log 2>&1 || { tail -5 $(ECO2_BAD_DIR)/changed_layers/copy.log; exit 1; }
	@grep "^CHECK" $(ECO2_BAD_DIR)/changed_layers/copy.log
	@grep -q "^CHECK changed-layers PASS $(ECO2_BAD_LEVEL): .*whole 0 masks (none), no base layer differs" \
	  $(ECO2_BAD_DIR)/changed_layers/copy.log
	$(PYTHON_EXE) scripts/changed_layers_bad_gds.py metal $(ECO2_BAD_GDS) $(ECO2_BAD_DIR)/changed_layers/metal.gds $(ECO2_BAD_CELL)
	@$(ECO2_CHANGED_LAYERS) $(ECO2_BAD_GDS) $(ECO2_BAD_DIR)/changed_layers/metal.gds \
	  > $(ECO2_BAD_DIR)/changed_layers/metal.log 2>&1 || { tail -5 $(ECO2_BAD_DIR)/changed_layers/metal.log; exit 1; }
	@grep -E "^CHECK|changed [0-9]" $(ECO2_BAD_DIR)/changed_layers/metal.log
	@grep -q "^CHECK changed-layers PASS $(ECO2_BAD_LEVEL): .*whole 1 masks (Metal2), no base layer differs" \
	  $(ECO2_BAD_DIR)/changed_layers/metal.log
	$(PYTHON_EXE) scripts/changed_layers_bad_gds.py base $(ECO2_BAD_GDS) $(ECO2_BAD_DIR)/changed_layers/base.gds
	@if $(ECO2_CHANGED_LAYERS) $(ECO2_BAD_GDS) $(ECO2_BAD_DIR)/changed_layers/base.gds \
	  > $(ECO2_BAD_DIR)/changed_layers/base.log 2>&1; then echo "changed-layers-bad: the check passed on a base layer change"; exit 1; fi
	@grep -E "^CHECK|changed [0-9]" $(ECO2_BAD_DIR)/changed_layers/base.log
	@grep -q "^CHECK changed-layers FAIL $(ECO2_BAD_LEVEL): .*base layers differ: GatPoly.drawing$$" $(ECO2_BAD_DIR)/changed_layers/base.log
	@echo "changed-layers-bad: the check passes on the copy, reports Metal2 for the moved metal shape and fails on the base layer, as it must"

# Every check, each run to its verdict even after an earlier one fails
checks:
	@failed=""; \
	for check in flat-timing clock-skew hold-buffers utilization spare-report clock-entry; do \
	  $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	echo "checks: failed:$${failed:- none}"; \
	[ -z "$$failed" ]

# Show that the late-synchronizer runs fail on the fabric port of release 1.4.3
# The patch puts back the port's own clk_fab synchronizer of rst_core_n. With
# that one late, reset_min must find the read taken at the 3rd edge unanswered.
RESET_SKEW_BAD_DIR = $(BUILD)/checks/reset_skew_bad

reset-skew-bad:
	rm -rf $(RESET_SKEW_BAD_DIR)
	mkdir -p $(RESET_SKEW_BAD_DIR)
	cp -r rtl $(RESET_SKEW_BAD_DIR)/rtl
	patch -s -p1 -d $(RESET_SKEW_BAD_DIR) < tests/skew/two_fab_synchronizers.patch
	python3 -c 'import json; print("\n".join("$(RESET_SKEW_BAD_DIR)/" + name for name in json.load(open("design.json"))["files"]))' \
	  > $(RESET_SKEW_BAD_DIR)/rtl.f
	@if $(MAKE) --no-print-directory reset-skew SIM_DIR=$(RESET_SKEW_BAD_DIR)/sim SKEW_RTL_FILES=$(RESET_SKEW_BAD_DIR)/rtl.f \
	  SKEW_INSTANCES=rsp_tb.dut.u_port_reset_fab_sync SKEW_TESTS=reset_min > $(RESET_SKEW_BAD_DIR)/reset_skew.log 2>&1; then \
	  echo "reset-skew-bad: the check passed on two clk_fab synchronizers of rst_core_n"; exit 1; fi
	@grep -E "^reset-skew: FAIL|^CHECK" $(RESET_SKEW_BAD_DIR)/reset_skew.log
	@grep -q "^reset-skew: FAIL reset_min rsp_tb.dut.u_port_reset_fab_sync: .*taken at clk_fab edge 3 after rst_core_n fell" \
	  $(RESET_SKEW_BAD_DIR)/reset_skew.log
	@echo "reset-skew-bad: the check fails at the read taken at the 3rd clk_fab edge, as it must"
