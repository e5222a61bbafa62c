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
TOOLS_DIR ?= tools
LEVELS := tl1_bank tl1_top
MODES := func shift

# Stop placement after global placement (1) for a quick run
GLOBAL_ONLY ?= 0

RTL_FILES := $(wildcard $(RTL_DIR)/tl1_pkg.sv) $(filter-out %/tl1_pkg.sv,$(sort $(wildcard $(RTL_DIR)/*.sv)))
ROUTER_PROCS := $(TOOLS_DIR)/router.tcl
COMMON_SCRIPTS := $(addprefix $(FLOW_DIR)/,settings.tcl read.tcl checks.tcl scan.tcl)
FLOORPLAN_SCRIPTS := $(COMMON_SCRIPTS) $(addprefix $(FLOW_DIR)/,floorplan.tcl macros.tcl pins.tcl pdn.tcl) $(ROUTER_PROCS)
PLACE_SCRIPTS := $(COMMON_SCRIPTS) $(addprefix $(FLOW_DIR)/,place.tcl constraints.tcl) $(ROUTER_PROCS)
CTS_SCRIPTS := $(COMMON_SCRIPTS) $(FLOW_DIR)/cts.tcl $(ROUTER_PROCS)
ROUTE_SCRIPTS := $(addprefix $(FLOW_DIR)/,settings.tcl read.tcl checks.tcl route.tcl) $(ROUTER_PROCS)
FINAL_SCRIPTS := $(addprefix $(FLOW_DIR)/,settings.tcl read.tcl checks.tcl final.tcl)
VIEW_SCRIPTS := $(addprefix $(FLOW_DIR)/,settings.tcl read.tcl views.tcl) $(ROUTER_PROCS)
mode_sdc = $(foreach mode,$(MODES),$(SDC_DIR)/$(1).$(mode).sdc)

BANK_VIEWS := $(BUILD)/tl1_bank/views
VIEW_CORNERS := slow:SS fast:FF typical:TT
view_files = $(BUILD)/$(1)/views/$(1).lef $(foreach corner,$(VIEW_CORNERS),$(BUILD)/$(1)/views/$(1)_$(lastword $(subst :, ,$(corner))).lib)
BANK_VIEW_FILES := $(call view_files,tl1_bank)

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

# Clock period in ps of a revision made by ECO, as its sign-off configuration $(1) sets it for the functional mode
# The configuration is the one place that holds the period: the rounds, the final stage, the written constraints and
# the own checks of the revision all take it from here.
revision_period = $(shell sed -nE 's/^vars = \{ core_period = "([0-9.]+)" \}$$/\1/p' signoff/$(1).toml)

STAGE_TARGETS := synth floorplan place picture equiv early cts route final views gds layout-picture signoff-slack signoff
.PHONY: all force model ci-flow handoff \
  $(foreach level,$(LEVELS),$(foreach stage,$(STAGE_TARGETS),$(level)-$(stage)))

all: handoff tl1_bank-layout-picture tl1_top-layout-picture

force:

include tools/tools.mk
include tests/tests.mk
include tests/selftest_coverage/coverage.mk
include tests/window.mk
include tests/id_probe.mk
include tests/diverged_mutants/mutants.mk
include tests/bank_mutants/mutants.mk
include ci.mk
include scripts/targets.mk
include scripts/flat.mk
include scripts/eco_checks.mk

# Stages by level
$(foreach level,$(LEVELS),$(eval $(level)-synth: $(call stamp,$(level),synth)))
$(foreach level,$(LEVELS),$(eval $(level)-floorplan: $(call stamp,$(level),floorplan)))
$(foreach level,$(LEVELS),$(eval $(level)-place: $(call stamp,$(level),place)))
$(foreach level,$(LEVELS),$(eval $(level)-picture: $(call stamp,$(level),picture)))
$(foreach level,$(LEVELS),$(eval $(level)-equiv: $(call stamp,$(level),equiv)))
$(foreach level,$(LEVELS),$(eval $(level)-cts: $(call stamp,$(level),cts)))
$(foreach level,$(LEVELS),$(eval $(level)-route: $(call stamp,$(level),route)))
$(foreach level,$(LEVELS),$(eval $(level)-final: $(call stamp,$(level),final)))
$(foreach level,$(LEVELS),$(eval $(level)-views: $(call stamp,$(level),views)))
$(foreach level,$(LEVELS),$(eval $(level)-gds: $(call stamp,$(level),gds)))
$(foreach level,$(LEVELS),$(eval $(level)-layout-picture: $(call stamp,$(level),final/picture)))

# Stage results, for rules that name the files
$(foreach level,$(LEVELS),$(eval $(BUILD)/$(level)/synth/netlist.v: $(call stamp,$(level),synth)))
$(foreach level,$(LEVELS),$(eval $(addprefix $(BUILD)/$(level)/floorplan/$(level).,odb def): $(call stamp,$(level),floorplan)))
$(foreach level,$(LEVELS),$(eval $(addprefix $(BUILD)/$(level)/place/$(level).,odb def v): $(call stamp,$(level),place)))
$(foreach level,$(LEVELS),$(eval $(BUILD)/$(level)/place/$(level).png: $(call stamp,$(level),picture)))
$(foreach level,$(LEVELS),$(eval $(addprefix $(BUILD)/$(level)/final/,final.def final.v): $(call stamp,$(level),final)))
$(foreach level,$(LEVELS),$(eval $(BUILD)/$(level)/final/final.gds: $(call stamp,$(level),gds)))

# GDS of each level, merged by KLayout from the final DEF and the layouts of its cells
# The top takes the bank's own GDS for its partitions.
KLAYOUT ?= klayout
GDS_INPUTS_tl1_bank :=
GDS_INPUTS_tl1_top := $(BUILD)/tl1_bank/final/final.gds $(BANK_VIEWS)/tl1_bank.lef
GDS_ENV_tl1_top := PARTITION=tl1_bank PARTITION_LEF=$(abspath $(BANK_VIEWS)/tl1_bank.lef) \
  PARTITION_GDS=$(abspath $(BUILD)/tl1_bank/final/final.gds)
define gds_rule
$(call stamp,$(1),gds): $(call stamp,$(1),final) $(FLOW_DIR)/gds.py $(if $(filter tl1_top,$(1)),$(call stamp,tl1_bank,gds)) force
	$(call stage_begin,$(call stamp,$(1),gds),$(BUILD)/$(1)/final/final.def $(FLOW_DIR)/gds.py $(GDS_INPUTS_$(1)),,$(BUILD)/$(1)/final/final.gds,GDS of $(1))
	LEVEL=$(1) FLOW_HOME=$(FLOW_HOME) DEF_FILE=$(abspath $(BUILD)/$(1)/final/final.def) GDS_FILE=$(abspath $(BUILD)/$(1)/final/final.gds) \
	  $(GDS_ENV_$(1)) $(KLAYOUT) -zz -r $(FLOW_DIR)/gds.py 2>&1 | tee $(BUILD)/$(1)/gds/gds.log
	$(call stage_end,$(call stamp,$(1),gds))
endef
$(foreach level,$(LEVELS),$(eval $(call gds_rule,$(level))))

# Hand-off views of each level and revision: GDS, abstract, Liberty by corner, routed netlist, SPEF by corner and
# constraints by mode, with a manifest that names the commit and the sign-off run
# The ECO revisions also carry their ECO scripts and each round's list of changes and figures.
HANDOFF := $(BUILD)/handoff
CORNER_CODES := SS TT FF
HANDOFF_REVISIONS := base eco 1050
handoff_build = $(BUILD)/$(1)$(if $(filter-out base,$(2)),_$(2))
handoff_sdc = $(if $(filter base,$(2)),$(call mode_sdc,$(1)),$(foreach mode,$(MODES),$(BUILD)/$(1)_$(2)/sdc/$(1).$(mode).sdc))
handoff_clock_base := 960 MHz
handoff_clock_eco := 1.0 GHz
handoff_clock_1050 := 1.05 GHz
# Rounds that a revision is built from, in order: the 1.05 GHz grade carries the 1.0 GHz revision's rounds too
handoff_chain_eco := eco
handoff_chain_1050 := eco 1050
handoff_report = $(BUILD)/signoff/$(1)$(if $(filter-out base,$(2)),_$(2))/report.json
handoff_stamps = $(foreach stage,gds final views,$(call stamp,$(1)$(if $(filter-out base,$(2)),_$(2)),$(stage))) \
  $(if $(filter-out base,$(2)),$(call handoff_sdc,$(1),$(2)))
define handoff_rule
handoff-$(1)-$(2): $(call handoff_stamps,$(1),$(2))
	rm -rf $(HANDOFF)/$(1)_$(2)
	mkdir -p $(HANDOFF)/$(1)_$(2)
	cd $(HANDOFF)/$(1)_$(2)
	from=$(abspath $(call handoff_build,$(1),$(2)))
	cp $$$$from/final/final.gds $(1).gds
	cp $$$$from/views/$(1).lef $(foreach code,$(CORNER_CODES),$$$$from/views/$(1)_$(code).lib) .
	cp $$$$from/final/final.v $(1).v
	cp $(foreach code,$(CORNER_CODES),$$$$from/final/$(1)_$(code).spef) .
	cp $(abspath $(call handoff_sdc,$(1),$(2))) .
	cp $$$$from/final/$(1).sdc $(1).func.written.sdc
	$(if $(filter-out base,$(2)),mkdir -p eco
	cp $(CURDIR)/eco/eco.tcl $(CURDIR)/flow/final.tcl eco/
	for revision in $(handoff_chain_$(2)); do
	  mkdir -p eco/$$$$revision
	  cp $(CURDIR)/eco/$(1)_$$$$revision/round*.tcl eco/$$$$revision/
	  for round in $(abspath $(BUILD))/$(1)_$$$$revision/round*; do
	    cp $$$$round/reports/changes.txt eco/$$$$revision/$$$$(basename $$$$round).changes.txt
	    cp $$$$round/reports/figures.txt eco/$$$$revision/$$$$(basename $$$$round).figures.txt
	  done
	done)
	cd $(CURDIR)
	python3 scripts/handoff_manifest.py --level $(1) --revision $(2) --clock "$(handoff_clock_$(2))" \
	  --report $(call handoff_report,$(1),$(2)) $(HANDOFF)/$(1)_$(2)
endef
$(foreach level,$(LEVELS),$(foreach revision,$(HANDOFF_REVISIONS),$(eval $(call handoff_rule,$(level),$(revision)))))
.PHONY: $(foreach level,$(LEVELS),$(foreach revision,$(HANDOFF_REVISIONS),handoff-$(level)-$(revision)))
handoff: $(foreach level,$(LEVELS),$(foreach revision,$(HANDOFF_REVISIONS),handoff-$(level)-$(revision)))

# The top is placed round the bank's views
$(call stamp,tl1_top,floorplan): $(call stamp,tl1_bank,views)

# Sign-off of the routed levels: slack, limits and the clock tree while working, or the whole run
# Each whole run takes tens of minutes and up to about 10 GB; three can run side by side at five jobs each.
SIGNOFF_JOBS ?= 5
# SIGNOFF_FLAGS=--release makes every whole run judge the release bars as well
SIGNOFF_FLAGS ?=
$(foreach level,$(LEVELS),$(eval $(level)-signoff-slack: $(call stamp,$(level),gds) ; \
  signoff run signoff/$(level).toml --only slack,electrical,clocks --out $(BUILD)/$(level)/signoff_slack))
$(foreach level,$(LEVELS),$(eval $(level)-signoff: $(call stamp,$(level),gds) ; \
  signoff run signoff/$(level).toml --out $(BUILD)/signoff/$(level) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)))

# Rebuild every revision of every level to GDS and run the whole sign-off of each, then the project's own checks
# The revisions of a level are signed off side by side, the banks first, since the top's levels check reads its
# bank's verdict. The self-test revision's top and revision metal_fix's follow the other three, side by side, because
# four whole runs of the top side by side took more memory than the machine has. The revisions' flat timing and port
# clock checks also run side by side, at four threads each. A failing check does not stop the others, and the closing
# count names every miss.
SIGNOFF_CHECKS := tl1_bank-signoff+tl1_bank-eco-signoff+tl1_bank-1050-signoff \
  tl1_top-signoff+tl1_top-eco-signoff+tl1_top-1050-signoff tl1_top-selftest-signoff+tl1_top-metal-fix-signoff \
  check-floorplan scan-sim xprop fault-inject formal formal-bad eco-equiv eco-equiv-1050 touch-count touch-count-bad \
  scan-sim-selftest scan-sim-bad-selftest xprop-selftest xprop-bad-selftest fault-inject-selftest fault-inject-bad-selftest \
  selftest-coverage selftest-coverage-bad window-divergence-selftest window-divergence-metal-fix id-probe id-probe-bad \
  diverged-mutants diverged-mutants-bad bank-mutants bank-mutants-bad flush-mutants tl1_top-selftest-equiv tl1_top-selftest-equiv-bad tl1_top-selftest-bad \
  touch-count-selftest flat-timing+flat-timing-eco+flat-timing-1050+flat-timing-selftest flat-timing-bad \
  flat-timing-bad-selftest port-clock+port-clock-eco+port-clock-1050+port-clock-selftest port-clock-bad \
  port-clock-bad-selftest check-vt check-vt-eco check-vt-1050 check-vt-selftest check-vt-bad check-vt-bad-selftest \
  check-ir-share check-ir-share-eco check-ir-share-1050 check-ir-share-selftest check-ir-share-bad check-ir-share-bad-selftest \
  frozen-figures-metal-fix frozen-figures-bad-metal-fix scan-sim-metal-fix scan-sim-bad-metal-fix xprop-metal-fix \
  xprop-bad-metal-fix fault-inject-metal-fix fault-inject-bad-metal-fix tl1_top-metal-fix-equiv tl1_top-metal-fix-equiv-bad \
  flat-timing-metal-fix+port-clock-metal-fix flat-timing-bad-metal-fix port-clock-bad-metal-fix check-vt-metal-fix \
  check-vt-bad-metal-fix check-ir-share-metal-fix check-ir-share-bad-metal-fix drc-windows-metal-fix drc-windows-bad-metal-fix \
  mask-layers-bad-metal-fix
.PHONY: signoff
signoff: $(foreach level,$(LEVELS),$(foreach stage,gds views,$(level)-$(stage) $(level)-eco-$(stage) $(level)-1050-$(stage))) \
  tl1_top-selftest-synth tl1_top-selftest-gds tl1_top-metal-fix-synth tl1_top-metal-fix-gds tl1_top-metal-fix-views
	scripts/run_checks.sh $(SIGNOFF_CHECKS)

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

# Revisions made by timing ECO, and the self-test and metal_fix revisions' patched sources
include eco/eco.mk
include eco/selftest_src.mk
include eco/selftest.mk
include eco/metal_fix_src.mk
include eco/metal_fix.mk
include tools/eco.mk
include tools/selftest_equiv.mk
include tests/formal/formal.mk
include scripts/metal_fix_checks.mk
include tools/metal_fix_equiv.mk
