# Revision metal_fix of the top, a metal-only stepping of the self-test revision

# The revision takes the self-test revision's final routed top and changes only wires, vias and the connections of its
# spare cells. Its stages run in order, each from the layout of the stage before: map (the new logic onto spares) and
# route (the changed nets), then final and GDS as for the self-test revision. Every stage runs at the thread count of
# the self-test's stages, so that it repeats.
METAL_FIX := tl1_top_metal_fix
METAL_FIX_STAGES := map route

# Inputs: the self-test revision's final top, and the grade's bank
METAL_FIX_START ?= $(SELFTEST_BUILD)/final/tl1_top.odb
METAL_FIX_BANK_VIEWS ?= $(BUILD)/tl1_bank_1050/views
METAL_FIX_BANK_NETLIST ?= $(BUILD)/tl1_bank_1050/final/final.v
METAL_FIX_BANK_GDS ?= $(BUILD)/tl1_bank_1050/final/final.gds
METAL_FIX_SDC ?= $(SDC_DIR)/tl1_top.func.sdc

# Period in ps, from the functional mode of the revision's sign-off configuration
METAL_FIX_LAYOUT_PERIOD = $(call revision_period,$(METAL_FIX))

METAL_FIX_COMMON := $(ECO_COMMON) $(FLOW_DIR)/scan.tcl $(SELFTEST_DIR)/stage.tcl $(TOOLS_DIR)/router_eco.tcl \
  $(METAL_FIX_DIR)/base_layers.tcl
METAL_FIX_BANK_FILES = $(METAL_FIX_BANK_VIEWS)/tl1_bank.lef $(foreach code,SS FF TT,$(METAL_FIX_BANK_VIEWS)/tl1_bank_$(code).lib)
metal_fix_stamp = $(call stamp,$(METAL_FIX),$(1))
metal_fix_env = $(call router_env,tl1_top,$(METAL_FIX_BUILD)/$(1)) CORE_PERIOD=$(METAL_FIX_LAYOUT_PERIOD) \
  BANK_VIEWS=$(abspath $(METAL_FIX_BANK_VIEWS)) ECO_DIR=$(abspath $(ECO_DIR)) SDC_FILE=$(abspath $(METAL_FIX_SDC))

# Layout each stage starts from, and the stage before it
metal_fix_input_map = $(METAL_FIX_START)
metal_fix_input_route = $(METAL_FIX_BUILD)/map/tl1_top.odb
metal_fix_before_route := map
metal_fix_after_map := $(call selftest_stamp,final)
metal_fix_env_route = CHANGED_NETS=$(abspath $(METAL_FIX_BUILD)/map/changed_nets.txt)

# Stop when the period is no plain number
define metal_fix_period_check
@if ! [[ '$(METAL_FIX_LAYOUT_PERIOD)' =~ ^[0-9]+(\.[0-9]+)?$$ ]]; then
	  echo "no single core_period for the functional mode of revision metal_fix (read '$(METAL_FIX_LAYOUT_PERIOD)')"
	  exit 1
	fi
endef

# One stage from the layout of the stage before, with the port clock measured on its result
define metal_fix_stage_rule
$(call metal_fix_stamp,$(1)): $(if $(metal_fix_before_$(1)),$(call metal_fix_stamp,$(metal_fix_before_$(1))),$(metal_fix_after_map)) force
	$$(metal_fix_period_check)
	$$(call stage_begin,$$(call metal_fix_stamp,$(1)),$(metal_fix_input_$(1)) $(METAL_FIX_COMMON) $(METAL_FIX_DIR)/$(1).tcl \
	  $(METAL_FIX_SDC) $(METAL_FIX_BANK_FILES) $(metal_fix_inputs_$(1)),period=$(METAL_FIX_LAYOUT_PERIOD),\
	  $(METAL_FIX_BUILD)/$(1)/tl1_top.odb,$(1) stage of revision metal_fix of tl1_top)
	rm -rf $(METAL_FIX_BUILD)/$(1)/reports
	$$(call metal_fix_env,$(1)) $(metal_fix_env_$(1)) INPUT_DB=$$(abspath $(metal_fix_input_$(1))) \
	  $$(SELFTEST_ROUTER) $(METAL_FIX_DIR)/$(1).tcl 2>&1 | tee $(METAL_FIX_BUILD)/$(1)/$(1).log
	$$(call port_clock_stage,$(METAL_FIX_BUILD)/$(1),$(1),$(METAL_FIX_BUILD)/$(1)/tl1_top.v,$(METAL_FIX_BUILD)/$(1)/reports/$(1).spef,$(METAL_FIX_BUILD)/$(1)/reports/$(1).spef,$(METAL_FIX_LAYOUT_PERIOD))
	$$(call stage_end,$$(call metal_fix_stamp,$(1)))
tl1_top-metal-fix-$(1): $(call metal_fix_stamp,$(1))
.PHONY: tl1_top-metal-fix-$(1)
endef
$(foreach stage,$(METAL_FIX_STAGES),$(eval $(call metal_fix_stage_rule,$(stage))))

# Final layout, netlist, constraints and one SPEF a corner from the last stage, by the base's final stage
$(call metal_fix_stamp,final): $(call metal_fix_stamp,route) $(FINAL_SCRIPTS) force
	$(metal_fix_period_check)
	$(call stage_begin,$(call metal_fix_stamp,final),$(METAL_FIX_BUILD)/route/tl1_top.odb $(FINAL_SCRIPTS) $(METAL_FIX_SDC) \
	  $(METAL_FIX_BANK_FILES),period=$(METAL_FIX_LAYOUT_PERIOD),$(METAL_FIX_BUILD)/final/final.def,final views of revision metal_fix of tl1_top)
	$(call metal_fix_env,final) INPUT_DB=$(abspath $(METAL_FIX_BUILD)/route/tl1_top.odb) $(SELFTEST_ROUTER) $(FLOW_DIR)/final.tcl 2>&1 \
	  | tee $(METAL_FIX_BUILD)/final/final.log
	$(call port_clock_stage,$(METAL_FIX_BUILD)/final,final,$(METAL_FIX_BUILD)/final/final.v,$(METAL_FIX_BUILD)/final/tl1_top_SS.spef,$(METAL_FIX_BUILD)/final/tl1_top_FF.spef,$(METAL_FIX_LAYOUT_PERIOD))
	$(call stage_end,$(call metal_fix_stamp,final))

# GDS, merged as for the grade, with the grade's bank in the partitions
$(call metal_fix_stamp,gds): $(call metal_fix_stamp,final) $(FLOW_DIR)/gds.py force
	$(call stage_begin,$(call metal_fix_stamp,gds),$(METAL_FIX_BUILD)/final/final.def $(FLOW_DIR)/gds.py $(METAL_FIX_BANK_GDS) \
	  $(METAL_FIX_BANK_VIEWS)/tl1_bank.lef,,$(METAL_FIX_BUILD)/final/final.gds,GDS of revision metal_fix of tl1_top)
	LEVEL=tl1_top FLOW_HOME=$(FLOW_HOME) DEF_FILE=$(abspath $(METAL_FIX_BUILD)/final/final.def) \
	  GDS_FILE=$(abspath $(METAL_FIX_BUILD)/final/final.gds) PARTITION=tl1_bank \
	  PARTITION_LEF=$(abspath $(METAL_FIX_BANK_VIEWS)/tl1_bank.lef) PARTITION_GDS=$(abspath $(METAL_FIX_BANK_GDS)) \
	  $(KLAYOUT) -zz -r $(FLOW_DIR)/gds.py 2>&1 | tee $(METAL_FIX_BUILD)/gds/gds.log
	$(call stage_end,$(call metal_fix_stamp,gds))

# Abstract and one timing view per corner of the revision's top, each in a session of its own
METAL_FIX_VIEW_FILES := $(METAL_FIX_BUILD)/views/tl1_top.lef $(foreach code,SS FF TT,$(METAL_FIX_BUILD)/views/tl1_top_$(code).lib)
$(call metal_fix_stamp,views): $(call metal_fix_stamp,final) $(VIEW_SCRIPTS) $(METAL_FIX_BUILD)/sdc/tl1_top.func.sdc force
	$(call stage_begin,$(call metal_fix_stamp,views),$(METAL_FIX_BUILD)/final/tl1_top.odb $(VIEW_SCRIPTS) \
	  $(METAL_FIX_BUILD)/sdc/tl1_top.func.sdc $(METAL_FIX_BANK_FILES),,$(METAL_FIX_VIEW_FILES),timing views of revision metal_fix of tl1_top)
	for corner in $(foreach corner,$(VIEW_CORNERS),$(firstword $(subst :, ,$(corner)))); do
	  echo "timing view of revision metal_fix of tl1_top at the $$corner corner"
	  $(call router_env,tl1_top,$(METAL_FIX_BUILD)/views) INPUT_DB=$(abspath $(METAL_FIX_BUILD)/final/tl1_top.odb) \
	    VIEW_CORNER=$$corner SDC_FILE=$(abspath $(METAL_FIX_BUILD)/sdc/tl1_top.func.sdc) BANK_VIEWS=$(abspath $(METAL_FIX_BANK_VIEWS)) \
	    $(SELFTEST_ROUTER) $(FLOW_DIR)/views.tcl 2>&1 | tee $(METAL_FIX_BUILD)/views/views.$$corner.log
	done
	$(call stage_end,$(call metal_fix_stamp,views))

tl1_top-metal-fix-final: $(call metal_fix_stamp,final)
tl1_top-metal-fix-gds: $(call metal_fix_stamp,gds)
tl1_top-metal-fix-views: $(call metal_fix_stamp,views)
tl1_top-metal-fix: tl1_top-metal-fix-gds
.PHONY: tl1_top-metal-fix-final tl1_top-metal-fix-gds tl1_top-metal-fix-views tl1_top-metal-fix

# Picture of the revision, with its used spare cells marked over the spare groups
tl1_top-metal-fix-picture: $(call metal_fix_stamp,final) eco/tl1_top_selftest/picture.py
	@$(PYTHON_EXE) eco/tl1_top_selftest/picture.py --def $(METAL_FIX_BUILD)/final/final.def \
	  --grade $(SELFTEST_BUILD)/final/final.def --mark $(METAL_FIX_BUILD)/map/spares_used.txt \
	  $(foreach lef,$(SELFTEST_PICTURE_LEFS),--lef $(lef)) --out $(METAL_FIX_BUILD)/final/tl1_top_metal_fix.png
.PHONY: tl1_top-metal-fix-picture
