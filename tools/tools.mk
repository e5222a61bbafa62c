# Synthesis and layout tools

THREADS ?= 4
SYNTH := gatesyn
ROUTER := laypnr -threads $(THREADS) -no_splash -exit

# Environment of a flow stage: level $(1), stage folder $(2)
router_env = LEVEL=$(1) FLOW_HOME=$(FLOW_HOME) FLOW_DIR=$(CURDIR)/flow STAGE_DIR=$(CURDIR)/$(2) BANK_VIEWS=$(CURDIR)/$(BANK_VIEWS)

define level_rules
$(BUILD)/$(1)/synth/$(1).v: $(RTL_FILES) $(SDC_DIR)/$(1).func.sdc tools/synth.tcl
	@mkdir -p $$(@D)
	@echo "synthesis of $(1)"
	LEVEL=$(1) OUT_DIR=$$(@D) PLATFORM_DIR=$(PLATFORM_DIR) THREADS=$(THREADS) RTL_FILES="$(abspath $(RTL_FILES))" \
	  SDC_FILE=$(abspath $(SDC_DIR)/$(1).func.sdc) $(SYNTH) tools/synth.tcl 2>&1 | tee $$(@D)/synth.log

$(BUILD)/$(1)/floorplan/$(1).odb: $(BUILD)/$(1)/synth/$(1).v $(FLOORPLAN_SCRIPTS)
	@mkdir -p $$(@D)
	@echo "floorplan of $(1)"
	$(call router_env,$(1),$$(@D)) NETLIST=$$< SDC_FILE=$(abspath $(SDC_DIR)/$(1).func.sdc) \
	  $(ROUTER) flow/floorplan.tcl 2>&1 | tee $$(@D)/floorplan.log

$(BUILD)/$(1)/place/$(1).odb: $(BUILD)/$(1)/floorplan/$(1).odb $(PLACE_SCRIPTS)
	@mkdir -p $$(@D)
	@echo "placement of $(1)"
	$(call router_env,$(1),$$(@D)) INPUT_DB=$(CURDIR)/$$< SDC_FILE=$(abspath $(SDC_DIR)/$(1).func.sdc) \
	  $(ROUTER) flow/place.tcl 2>&1 | tee $$(@D)/place.log
endef

$(foreach level,$(LEVELS),$(eval $(call level_rules,$(level))))

# Write the bank's abstract and one timing view per corner, each in a session of its own
$(BANK_VIEW_FILES) &: $(BUILD)/tl1_bank/place/tl1_bank.odb $(SDC_DIR)/tl1_bank.func.sdc flow/settings.tcl flow/read.tcl flow/views.tcl
	@mkdir -p $(@D)
	for corner in $(VIEW_CORNERS); do \
	  echo "timing view of tl1_bank at the $$corner corner"; \
	  $(call router_env,tl1_bank,$(@D)) INPUT_DB=$(CURDIR)/$< VIEW_CORNER=$$corner \
	    SDC_FILE=$(abspath $(SDC_DIR)/tl1_bank.func.sdc) \
	    $(ROUTER) flow/views.tcl 2>&1 | tee $(@D)/views.$$corner.log || exit 1; \
	done
