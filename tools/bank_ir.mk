# Bank IR drop fed at the top's TopMetal2 crossings, on laypnr

BANK_IR_DIR ?= $(BUILD)/analyses/bank-ir
BANK_IR_THREADS ?= 2
BANK_IR_TOP_DEF ?= $(BUILD)/rsp_top/final.def
BANK_IR_DB ?= $(BUILD)/rsp_bank/orfs/results/ihp-sg13g2/rsp_bank/base/6_final.odb
BANK_IR_ABSTRACT ?= $(BUILD)/rsp_bank/abstract/rsp_bank.lef
BANK_IR_POWER ?= $(BUILD)/signoff-bank/power/instances.tsv
BANK_IR_PLATFORM := $(FLOW_HOME)/platforms/ihp-sg13g2
BANK_IR_KIT_LEF := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef
BANK_IR_PROFILE_LEF := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_256x64_c2_bm_bist.lef

# Sign-off's power analysis runs at the typical corner.
BANK_IR_VOLTS := 1.2

BANK_IR_INPUTS = $(BANK_IR_DIR)/inputs
BANK_IR_ENV = IR_DIR=$(BANK_IR_DIR) SUPPLY_VOLTS=$(BANK_IR_VOLTS)
bank_ir_laypnr = $(LAYPNR) -threads $(BANK_IR_THREADS) -exit -no_init scripts/bank_ir_context.tcl > $(1) 2>&1 \
  || { tail -20 $(1); echo "bank-ir-context: laypnr failed, log in $(1)"; exit 1; }

.PHONY: bank-ir-context
bank-ir-context:
	@rm -rf $(BANK_IR_DIR)
	@mkdir -p $(BANK_IR_INPUTS)
	@echo "bank-ir-context: copying the layouts and power into $(BANK_IR_INPUTS)"
	@cp $(BANK_IR_TOP_DEF) $(BANK_IR_INPUTS)/top.def
	@cp $(BANK_IR_DB) $(BANK_IR_INPUTS)/bank.odb
	@cp $(BANK_IR_ABSTRACT) $(BANK_IR_INPUTS)/rsp_bank.lef
	@cp $(BANK_IR_POWER) $(BANK_IR_INPUTS)/power.tsv
	@cd $(BANK_IR_INPUTS) && sha256sum top.def bank.odb rsp_bank.lef power.tsv > inputs.sha256
	@echo "bank-ir-context: crossing points from $(BANK_IR_TOP_DEF)"
	@$(BANK_IR_ENV) IR_SESSION=points TOP_DEF=$(BANK_IR_INPUTS)/top.def BANK_MASTER=rsp_bank \
	  TOP_LEFS="$(BANK_IR_PLATFORM)/lef/sg13g2_tech.lef $(BANK_IR_PLATFORM)/lef/sg13g2_stdcell.lef $(BANK_IR_PROFILE_LEF) $(BANK_IR_INPUTS)/rsp_bank.lef" \
	  $(call bank_ir_laypnr,$(BANK_IR_DIR)/points.log)
	@grep "^bank_ir:" $(BANK_IR_DIR)/points.log
	@echo "bank-ir-context: solving the bank's grid, $(BANK_IR_THREADS) threads"
	@$(BANK_IR_ENV) IR_SESSION=drop BANK_DB=$(BANK_IR_INPUTS)/bank.odb BANK_POWER=$(BANK_IR_INPUTS)/power.tsv \
	  KIT_TECH_LEF=$(BANK_IR_KIT_LEF) \
	  $(call bank_ir_laypnr,$(BANK_IR_DIR)/drop.log)
	@grep "^bank_ir:.*\(loaded\|points\|worst\)" $(BANK_IR_DIR)/drop.log
	@$(BANK_IR_ENV) tclsh scripts/bank_ir_context.tcl | tee $(BANK_IR_DIR)/bank_ir_context.log
