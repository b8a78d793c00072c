# Hand-off views of rsp_bank and rsp_top

VIEWS_DIR ?= $(BUILD)/views
VIEWS_THREADS ?= 4
VIEWS_LAYPNR ?= laypnr
VIEWS_PLATFORM := $(FLOW_HOME)/platforms/ihp-sg13g2
VIEWS_SRAM_DIR := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
VIEWS_BANK_SRAM := RM_IHPSG13_2P_256x32_c2_bm_bist
VIEWS_TOP_SRAM := RM_IHPSG13_1P_256x64_c2_bm_bist
VIEWS_CORNERS := slow typ fast

# Routed databases, final layouts and sign-off's runs of each level
VIEWS_BANK_ODB ?= $(BUILD)/rsp_bank/orfs/results/ihp-sg13g2/rsp_bank/base/6_final.odb
VIEWS_BANK_DEF ?= $(BUILD)/rsp_bank/final.def
VIEWS_BANK_GDS ?= $(BUILD)/rsp_bank/final.gds
VIEWS_BANK_LEF ?= $(BUILD)/rsp_bank/abstract/rsp_bank.lef
VIEWS_BANK_SIGNOFF ?= $(BUILD)/signoff-bank
VIEWS_TOP_ODB ?= $(BUILD)/rsp_top/flow/results/ihp-sg13g2/rsp_top/base/6_final.odb
VIEWS_TOP_DEF ?= $(BUILD)/rsp_top/final.def
VIEWS_TOP_GDS ?= $(BUILD)/rsp_top/final.gds
VIEWS_TOP_SIGNOFF ?= $(BUILD)/signoff-top

# Corner names of the cell and SRAM libraries
views_cell_corner = $(word $(1),slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C)
views_sram_corner = $(word $(1),slow_1p08V_125C typ_1p20V_25C fast_1p32V_m55C)
views_index = $(if $(filter slow,$(1)),1,$(if $(filter typ,$(1)),2,3))

# Libraries of one level at one corner: $(call views_libs,LEVEL,CORNER)
views_libs = $(VIEWS_PLATFORM)/lib/sg13g2_stdcell_$(call views_cell_corner,$(call views_index,$(2))).lib \
  $(if $(filter rsp_bank,$(1)),$(VIEWS_SRAM_DIR)/lib/$(VIEWS_BANK_SRAM)_$(call views_sram_corner,$(call views_index,$(2))).lib, \
  $(VIEWS_SRAM_DIR)/lib/$(VIEWS_TOP_SRAM)_$(call views_sram_corner,$(call views_index,$(2))).lib $(abspath $(VIEWS_DIR))/rsp_bank/rsp_bank_$(2).lib)

# Sign-off extracts once and writes each corner's file with its own capacitance scale:
# 1.12 at slow for maximum RC, 0.88 at fast for minimum RC and 1 at typ. The views take
# these files, so that each level's SPEF is the one that it was signed off on.
views_spef = $(1)/parasitics/$(call views_cell_corner,$(call views_index,$(2))).spef

VIEWS_CELL_LEFS := $(VIEWS_PLATFORM)/lef/sg13g2_tech.lef $(VIEWS_PLATFORM)/lef/sg13g2_stdcell.lef
VIEWS_BANK_LEFS := $(VIEWS_CELL_LEFS) $(VIEWS_SRAM_DIR)/lef/$(VIEWS_BANK_SRAM).lef
VIEWS_TOP_LEFS := $(VIEWS_CELL_LEFS) $(VIEWS_SRAM_DIR)/lef/$(VIEWS_TOP_SRAM).lef $(abspath $(VIEWS_DIR))/rsp_bank/rsp_bank.lef

VIEWS_BANK_INPUTS = $(VIEWS_BANK_ODB) $(VIEWS_BANK_DEF) $(VIEWS_BANK_GDS) $(VIEWS_BANK_LEF) \
  $(foreach corner,$(VIEWS_CORNERS),$(call views_spef,$(VIEWS_BANK_SIGNOFF),$(corner)))
VIEWS_TOP_INPUTS = $(VIEWS_TOP_ODB) $(VIEWS_TOP_DEF) $(VIEWS_TOP_GDS) \
  $(foreach corner,$(VIEWS_CORNERS),$(call views_spef,$(VIEWS_TOP_SIGNOFF),$(corner)))
VIEWS_SCRIPTS := $(addprefix flow/views/,write_netlist.tcl write_sdc.tcl write_lef.tcl write_lib.tcl) tools/views.mk
VIEWS_FILES = $(addprefix $(VIEWS_DIR)/$(1)/$(1),.gds .lef .v .pg.v .func.sdc .shift.sdc \
  $(foreach corner,$(VIEWS_CORNERS),_$(corner).lib _$(corner).spef))

# Run laypnr on a script of flow/views with its settings: $(call views_session,SCRIPT,LOG,SETTINGS)
views_session = env $(3) $(VIEWS_LAYPNR) -threads $(VIEWS_THREADS) -exit -no_init flow/views/$(1) > $(2) 2>&1 \
  || { tail -20 $(2); echo "views: $(1) failed, log in $(2)"; exit 1; }

.PHONY: views views-bank views-bank-run views-top views-top-run views-check

# With VIEWS_ECO=1 and the ECO's inputs, make views also writes the ECO'd top's views
# into build/eco/views.
views: views-bank views-top
	$(MAKE) --no-print-directory views-check
	$(if $(VIEWS_ECO),$(MAKE) --no-print-directory eco-views)

views-bank:
	$(call content_stage,views-bank,$(VIEWS_DIR)/rsp_bank.hash,$(VIEWS_BANK_INPUTS) $(VIEWS_SCRIPTS) constraints/rsp_bank.sdc,threads=$(VIEWS_THREADS),$(call VIEWS_FILES,rsp_bank))

views-top: views-bank
	$(call content_stage,views-top,$(VIEWS_DIR)/rsp_top.hash,$(VIEWS_TOP_INPUTS) $(VIEWS_SCRIPTS) $(call VIEWS_FILES,rsp_bank) \
	  constraints/rsp_top.func.sdc constraints/rsp_top.shift.sdc,threads=$(VIEWS_THREADS),$(call VIEWS_FILES,rsp_top))

# Write one level's views into LEVEL.new and move them into place when all are written.
# The constraints source the sign-off helper, which lies outside this repository, so each
# mode is read after the tree on the routed layout with every corner's parasitics and
# written out resolved. Each port budget then names its reference pin and nothing is
# sourced. The driving cell loses its library name, so that the file reads at every corner.
# $(call views_level,LEVEL,ODB,SIGNOFF,GDS,SDC_FUNC,SDC_SHIFT)
define views_level
	rm -rf $(VIEWS_DIR)/$(1).new
	mkdir -p $(VIEWS_DIR)/$(1).new/logs
	$(eval views_out := $(abspath $(VIEWS_DIR))/$(1).new)
	@echo "views: $(1) layout and parasitics"
	cp $(4) $(views_out)/$(1).gds
	@$(foreach corner,$(VIEWS_CORNERS),cp $(call views_spef,$(3),$(corner)) $(views_out)/$(1)_$(corner).spef;)
	@echo "views: $(1) netlist"
	@$(call views_session,write_netlist.tcl,$(views_out)/logs/netlist.log,VIEWS_ODB=$(2) VIEWS_OUT=$(views_out) VIEWS_LEVEL=$(1))
	@for mode in func shift; do \
	  echo "views: $(1) $$mode constraints"; \
	  source=$(5); [ $$mode = shift ] && source=$(6); \
	  $(call views_session,write_sdc.tcl,$(views_out)/logs/sdc_$$mode.log,VIEWS_ODB=$(2) SIGNOFF_MODE=$$mode \
	    VIEWS_SDC_SOURCE=$$source VIEWS_SDC=$(views_out)/$(1).$$mode.raw.sdc \
	    VIEWS_LIBS_SLOW="$(call views_libs,$(1),slow)" VIEWS_LIBS_TYP="$(call views_libs,$(1),typ)" VIEWS_LIBS_FAST="$(call views_libs,$(1),fast)" \
	    VIEWS_SPEF_SLOW=$(views_out)/$(1)_slow.spef VIEWS_SPEF_TYP=$(views_out)/$(1)_typ.spef VIEWS_SPEF_FAST=$(views_out)/$(1)_fast.spef); \
	  sed -E '/^set_driving_cell/s/ -library [^ ]+//' $(views_out)/$(1).$$mode.raw.sdc > $(views_out)/$(1).$$mode.sdc; \
	  rm $(views_out)/$(1).$$mode.raw.sdc; \
	done
endef

# The bank's LEF is the abstract that the top was built with. Its Liberty views are
# written again here on sign-off's own parasitics, with scan_en free and scan_mode held
# at 0 as the abstract's are, so that they keep the scan arcs beside the functional ones.
views-bank-run:
	$(call views_level,rsp_bank,$(VIEWS_BANK_ODB),$(VIEWS_BANK_SIGNOFF),$(VIEWS_BANK_GDS),constraints/rsp_bank.sdc,constraints/rsp_bank.sdc)
	cp $(VIEWS_BANK_LEF) $(views_out)/rsp_bank.lef
	sed -E -e '/^set_driving_cell/d' -e '/^set_case_analysis .*scan_en/d' $(views_out)/rsp_bank.func.sdc > $(views_out)/logs/rsp_bank.lib.sdc
	$(call views_timing_models,rsp_bank,$(VIEWS_BANK_ODB))
	rm -rf $(VIEWS_DIR)/rsp_bank
	mv $(VIEWS_DIR)/rsp_bank.new $(VIEWS_DIR)/rsp_bank
	ls -l $(call VIEWS_FILES,rsp_bank)

# The top's Liberty views are functional: scan_en and scan_mode stay held at 0.
views-top-run:
	$(call views_level,rsp_top,$(VIEWS_TOP_ODB),$(VIEWS_TOP_SIGNOFF),$(VIEWS_TOP_GDS),constraints/rsp_top.func.sdc,constraints/rsp_top.shift.sdc)
	@echo "views: rsp_top LEF"
	@$(call views_session,write_lef.tcl,$(views_out)/logs/lef.log,VIEWS_ODB=$(VIEWS_TOP_ODB) VIEWS_SUPPLY_LAYER=TopMetal2 VIEWS_LEF=$(views_out)/rsp_top.lef)
	sed -E '/^set_driving_cell/d' $(views_out)/rsp_top.func.sdc > $(views_out)/logs/rsp_top.lib.sdc
	$(call views_timing_models,rsp_top,$(VIEWS_TOP_ODB))
	rm -rf $(VIEWS_DIR)/rsp_top
	mv $(VIEWS_DIR)/rsp_top.new $(VIEWS_DIR)/rsp_top
	ls -l $(call VIEWS_FILES,rsp_top)

# One Liberty view a corner, each in a session with that corner's libraries alone.
# The clock port's driving cell would be counted into every arc, so the views'
# SDC has none. $(call views_timing_models,LEVEL,ODB)
define views_timing_models
	@for corner in $(VIEWS_CORNERS); do \
	  echo "views: $(1) $$corner Liberty"; \
	  case $$corner in \
	    slow) libraries="$(call views_libs,$(1),slow)";; \
	    typ) libraries="$(call views_libs,$(1),typ)";; \
	    fast) libraries="$(call views_libs,$(1),fast)";; \
	  esac; \
	  $(call views_session,write_lib.tcl,$(views_out)/logs/lib_$$corner.log,VIEWS_ODB=$(2) VIEWS_LEVEL=$(1) VIEWS_CORNER=$$corner \
	    VIEWS_LIBS="$$libraries" VIEWS_SPEF=$(views_out)/$(1)_$$corner.spef VIEWS_LIB_SDC=$(views_out)/logs/$(1).lib.sdc VIEWS_OUT=$(views_out)); \
	done
endef

# Read every view back with the tool that takes it, each level and corner in a session of its own
VIEWS_CHECK_DIR = $(VIEWS_DIR)/check

# Netlist, parasitics and constraints at one corner and mode: $(call views_check_timing,LEVEL,LEFS,CORNER,MODE)
define views_check_timing

	@echo "views-check: $(1) $(3) $(4) netlist, parasitics and constraints"
	@$(call views_session,check_timing.tcl,$(VIEWS_CHECK_DIR)/$(1)_$(3)_$(4).log,VIEWS_LEVEL=$(1) VIEWS_CORNER=$(3) VIEWS_MODE=$(4) \
	  VIEWS_LIBS="$(call views_libs,$(1),$(3))" VIEWS_LEFS="$(2)" VIEWS_NETLIST=$(VIEWS_DIR)/$(1)/$(1).v \
	  VIEWS_SPEF=$(VIEWS_DIR)/$(1)/$(1)_$(3).spef VIEWS_SDC=$(VIEWS_DIR)/$(1)/$(1).$(4).sdc)
	@grep '^views-check' $(VIEWS_CHECK_DIR)/$(1)_$(3)_$(4).log
endef

# The top's Liberty ports against its own timing at one corner: $(call views_check_ports,CORNER)
define views_check_ports

	@echo "views-check: rsp_top $(1) Liberty ports against the top's own timing"
	@$(call views_session,compare_ports.tcl,$(VIEWS_CHECK_DIR)/rsp_top_$(1)_ports.log,VIEWS_LEVEL=rsp_top VIEWS_CORNER=$(1) \
	  VIEWS_LIBS="$(call views_libs,rsp_top,$(1))" VIEWS_LEFS="$(VIEWS_TOP_LEFS)" VIEWS_NETLIST=$(VIEWS_DIR)/rsp_top/rsp_top.v \
	  VIEWS_SPEF=$(VIEWS_DIR)/rsp_top/rsp_top_$(1).spef VIEWS_SDC=$(VIEWS_CHECK_DIR)/rsp_top.lib.sdc VIEWS_PORT_LIB=$(VIEWS_DIR)/rsp_top/rsp_top_$(1).lib)
	@sed -n '/largest difference by bus/,$$p' $(VIEWS_CHECK_DIR)/rsp_top_$(1)_ports.log
endef

# LEF and Liberty views, then every corner and mode: $(call views_check_level,LEVEL,DEF,LEFS,SUPPLY_LAYER)
define views_check_level
	@echo "views-check: $(1) LEF and Liberty views"
	@$(call views_session,check_views.tcl,$(VIEWS_CHECK_DIR)/$(1)_views.log,VIEWS_LEVEL=$(1) VIEWS_LEFS="$(3)" \
	  VIEWS_LEF=$(VIEWS_DIR)/$(1)/$(1).lef VIEWS_NETLIST=$(VIEWS_DIR)/$(1)/$(1).v VIEWS_DEF=$(2) VIEWS_SUPPLY_LAYER=$(4) \
	  VIEWS_LIB_SLOW=$(VIEWS_DIR)/$(1)/$(1)_slow.lib VIEWS_LIB_TYP=$(VIEWS_DIR)/$(1)/$(1)_typ.lib VIEWS_LIB_FAST=$(VIEWS_DIR)/$(1)/$(1)_fast.lib)
	@grep '^views-check' $(VIEWS_CHECK_DIR)/$(1)_views.log
	$(foreach corner,$(VIEWS_CORNERS),$(foreach mode,func shift,$(call views_check_timing,$(1),$(3),$(corner),$(mode))))
endef

# The port comparison reads the constraints that the Liberty views were written from.
views-check:
	rm -rf $(VIEWS_CHECK_DIR)
	mkdir -p $(VIEWS_CHECK_DIR)
	$(call views_check_level,rsp_bank,$(VIEWS_BANK_DEF),$(VIEWS_BANK_LEFS),TopMetal1)
	$(call views_check_level,rsp_top,$(VIEWS_TOP_DEF),$(VIEWS_TOP_LEFS),TopMetal2)
	sed -E '/^set_driving_cell/d' $(VIEWS_DIR)/rsp_top/rsp_top.func.sdc > $(VIEWS_CHECK_DIR)/rsp_top.lib.sdc
	$(foreach corner,$(VIEWS_CORNERS),$(call views_check_ports,$(corner)))
	@echo "views-check: passed"
