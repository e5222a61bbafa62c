# Svishtov-TL1 build

SHELL := bash
.SHELLFLAGS := -o pipefail -ec
.ONESHELL:
.DELETE_ON_ERROR:

FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
BUILD := build
RTL_DIR ?= rtl
SDC_DIR ?= constraints
FLOW_DIR ?= flow
LEVELS := tl1_bank tl1_top
MODES := func shift

# Stop placement after global placement (1) for a quick run
GLOBAL_ONLY ?= 0

RTL_FILES := $(wildcard $(RTL_DIR)/tl1_pkg.sv) $(filter-out %/tl1_pkg.sv,$(sort $(wildcard $(RTL_DIR)/*.sv)))
COMMON_SCRIPTS := $(addprefix $(FLOW_DIR)/,settings.tcl read.tcl checks.tcl scan.tcl)
FLOORPLAN_SCRIPTS := $(COMMON_SCRIPTS) $(addprefix $(FLOW_DIR)/,floorplan.tcl macros.tcl pins.tcl pdn.tcl)
PLACE_SCRIPTS := $(COMMON_SCRIPTS) $(addprefix $(FLOW_DIR)/,place.tcl constraints.tcl)
VIEW_SCRIPTS := $(addprefix $(FLOW_DIR)/,settings.tcl read.tcl views.tcl)
mode_sdc = $(foreach mode,$(MODES),$(SDC_DIR)/$(1).$(mode).sdc)

BANK_VIEWS := $(BUILD)/tl1_bank/views
VIEW_CORNERS := slow:SS fast:FF typical:TT
BANK_VIEW_FILES := $(BANK_VIEWS)/tl1_bank.lef $(foreach corner,$(VIEW_CORNERS),$(BANK_VIEWS)/tl1_bank_$(lastword $(subst :, ,$(corner))).lib)

# Stage records
# Each stage keeps the hash of its inputs in stage.sha256 and runs again only when that hash changes. Build folders
# that come back with new file dates are then kept, and a stage whose inputs did not change is not rerun.
stamp = $(BUILD)/$(1)/$(2)/stage.sha256

# Hash the inputs $(2) and the settings $(3), and end the recipe if $(1) holds the same hash and $(4) exist
# The new hash is kept under a name of this make call's own, so that calls for two levels can share a stage.
call_id := $(shell echo $$PPID)
define stage_begin
@mkdir -p $(dir $(1))
	trap 'rm -f $(1).$(call_id)' EXIT
	{ sha256sum $(2); echo '$(3)'; } | sha256sum | cut -c1-64 > $(1).$(call_id)
	if cmp -s $(1).$(call_id) $(1) && ls $(4) > /dev/null 2>&1; then
	  echo "$(5): inputs unchanged, kept"
	  rm -f $(1).$(call_id)
	  exit 0
	fi
	rm -f $(1)
	echo "$(5)"
endef

# Record the hash of a stage that ended well
stage_end = mv $(1).$(call_id) $(1)

STAGE_TARGETS := synth floorplan place picture equiv early
.PHONY: all force model ci-flow tl1_bank-views \
  $(foreach level,$(LEVELS),$(foreach stage,$(STAGE_TARGETS),$(level)-$(stage)))

all: tl1_top-place tl1_top-picture

force:

include tools/tools.mk

# Stages by level
$(foreach level,$(LEVELS),$(eval $(level)-synth: $(call stamp,$(level),synth)))
$(foreach level,$(LEVELS),$(eval $(level)-floorplan: $(call stamp,$(level),floorplan)))
$(foreach level,$(LEVELS),$(eval $(level)-place: $(call stamp,$(level),place)))
$(foreach level,$(LEVELS),$(eval $(level)-picture: $(call stamp,$(level),picture)))
$(foreach level,$(LEVELS),$(eval $(level)-equiv: $(call stamp,$(level),equiv)))
tl1_bank-views: $(call stamp,tl1_bank,views)

# Stage results, for rules that name the files
$(foreach level,$(LEVELS),$(eval $(BUILD)/$(level)/synth/netlist.v: $(call stamp,$(level),synth)))
$(foreach level,$(LEVELS),$(eval $(addprefix $(BUILD)/$(level)/floorplan/$(level).,odb def): $(call stamp,$(level),floorplan)))
$(foreach level,$(LEVELS),$(eval $(addprefix $(BUILD)/$(level)/place/$(level).,odb def v): $(call stamp,$(level),place)))
$(foreach level,$(LEVELS),$(eval $(BUILD)/$(level)/place/$(level).png: $(call stamp,$(level),picture)))

# The top is placed round the bank's views
$(call stamp,tl1_top,floorplan): $(call stamp,tl1_bank,views)

# Check constraints and taps before routing
# The bank is judged on its placed DEF. The top is judged on its placed DEF, or on its netlist with EARLY_TOP=synth.
EARLY_TOP ?= place
tl1_bank-early: tl1_bank-place
	signoff run signoff/tl1_bank.toml --early $(BUILD)/tl1_bank/place/tl1_bank.def --out $(BUILD)/tl1_bank/early

ifeq ($(EARLY_TOP),synth)
tl1_top-early: tl1_top-synth
	signoff run signoff/tl1_top.toml --early $(BUILD)/tl1_top/synth/netlist.v --out $(BUILD)/tl1_top/early
else
tl1_top-early: tl1_top-place
	signoff run signoff/tl1_top.toml --early $(BUILD)/tl1_top/place/tl1_top.def --out $(BUILD)/tl1_top/early
endif

# Run the flow of every landing: the bank through placement, its equivalence, and both levels' early checks
# Full placement of the bank takes about 45 s against 22 s for global placement alone, so CI places in full and
# proves the repaired netlist. CI_PLACE=global stops after global placement.
CI_PLACE ?= full
ci-flow:
	$(MAKE) --no-print-directory GLOBAL_ONLY=$(if $(filter global,$(CI_PLACE)),1,0) tl1_bank-place tl1_bank-equiv tl1_bank-early
	$(MAKE) --no-print-directory EARLY_TOP=synth tl1_top-early

model:
	$(MAKE) -C model
