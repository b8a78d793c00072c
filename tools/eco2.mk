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
