# Svishtov-TL1 build

SHELL := bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
BUILD := build
RTL_DIR ?= rtl
SDC_DIR ?= constraints
LEVELS := tl1_bank tl1_top

RTL_FILES := $(wildcard $(RTL_DIR)/tl1_pkg.sv) $(filter-out %/tl1_pkg.sv,$(sort $(wildcard $(RTL_DIR)/*.sv)))
FLOORPLAN_SCRIPTS := $(addprefix flow/,settings.tcl read.tcl floorplan.tcl macros.tcl pins.tcl pdn.tcl scan.tcl)
PLACE_SCRIPTS := $(addprefix flow/,settings.tcl read.tcl place.tcl scan.tcl)

BANK_VIEWS := $(BUILD)/tl1_bank/views
VIEW_CORNERS := slow fast typical
BANK_VIEW_FILES := $(BANK_VIEWS)/tl1_bank.lef $(foreach corner,$(VIEW_CORNERS),$(BANK_VIEWS)/tl1_bank.$(corner).lib)

.PHONY: all model $(foreach level,$(LEVELS),$(level)-synth $(level)-floorplan $(level)-place $(level)-picture) tl1_bank-views

all: tl1_top-place

include tools/tools.mk

# Stages by level
$(foreach level,$(LEVELS),$(eval $(level)-synth: $(BUILD)/$(level)/synth/$(level).v))
$(foreach level,$(LEVELS),$(eval $(level)-floorplan: $(BUILD)/$(level)/floorplan/$(level).odb))
$(foreach level,$(LEVELS),$(eval $(level)-place: $(BUILD)/$(level)/place/$(level).odb))
$(foreach level,$(LEVELS),$(eval $(level)-picture: $(BUILD)/$(level)/place/$(level).png))
tl1_bank-views: $(BANK_VIEW_FILES)

# The top is placed round the bank's views
$(BUILD)/tl1_top/floorplan/tl1_top.odb: $(BANK_VIEW_FILES)

# Draw the placed layout
define level_files
$(BUILD)/$(1)/place/$(1).png: $(BUILD)/$(1)/place/$(1).odb flow/picture.tcl
	LEVEL=$(1) FLOW_HOME=$(FLOW_HOME) FLOW_DIR=$(CURDIR)/flow BANK_VIEWS=$(CURDIR)/$(BANK_VIEWS) \
	  PICTURE_DEF=$(CURDIR)/$(BUILD)/$(1)/place/$(1).def PICTURE_FILE=$(CURDIR)/$$@ QT_QPA_PLATFORM=offscreen \
	  openroad -no_splash -exit flow/picture.tcl 2>&1 | tee $$(@D)/picture.log
endef

$(foreach level,$(LEVELS),$(eval $(call level_files,$(level))))

model:
	$(MAKE) -C model
