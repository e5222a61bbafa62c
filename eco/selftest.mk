# Self-test revision of the top, made by a functional ECO on the 1.05 GHz grade

# The revision takes the grade's routed top and bank, adds the comparators' self-test from its own synthesis and
# groups of spare cells, and is signed off at the grade's period. Its stages run in order, each from the layout of the
# stage before: insert, spares, stitch, repair and route, then final and GDS as for the ECO revisions.
SELFTEST := tl1_top_selftest
SELFTEST_DIR := $(ECO_DIR)/$(SELFTEST)
SELFTEST_BUILD := $(BUILD)/$(SELFTEST)
SELFTEST_STAGES := insert spares stitch repair route

# Inputs: the revision's synthesized netlist, the grade's final top and its bank
SELFTEST_NETLIST ?= $(SELFTEST_BUILD)/synth/netlist.v
SELFTEST_START ?= $(BUILD)/tl1_top_1050/final/tl1_top.odb
SELFTEST_BANK_VIEWS ?= $(BUILD)/tl1_bank_1050/views
SELFTEST_BANK_NETLIST ?= $(BUILD)/tl1_bank_1050/final/final.v
SELFTEST_BANK_GDS ?= $(BUILD)/tl1_bank_1050/final/final.gds
SELFTEST_SDC ?= $(SDC_DIR)/tl1_top.func.sdc
SELFTEST_SHIFT_SDC ?= $(SDC_DIR)/tl1_top.shift.sdc

# Period in ps, from the functional mode of the revision's sign-off configuration once it exists
SELFTEST_PERIOD ?= $(if $(wildcard signoff/$(SELFTEST).toml),$(call revision_period,$(SELFTEST)),952.38)

SELFTEST_COMMON := $(ECO_COMMON) $(FLOW_DIR)/scan.tcl $(SELFTEST_DIR)/stage.tcl $(TOOLS_DIR)/router_eco.tcl
SELFTEST_BANK_FILES = $(SELFTEST_BANK_VIEWS)/tl1_bank.lef $(foreach code,SS FF TT,$(SELFTEST_BANK_VIEWS)/tl1_bank_$(code).lib)
selftest_stamp = $(call stamp,$(SELFTEST),$(1))
selftest_env = $(call router_env,tl1_top,$(SELFTEST_BUILD)/$(1)) CORE_PERIOD=$(SELFTEST_PERIOD) \
  BANK_VIEWS=$(abspath $(SELFTEST_BANK_VIEWS)) ECO_DIR=$(abspath $(ECO_DIR)) SDC_FILE=$(abspath $(SELFTEST_SDC))

# The insert stage takes the patched synthesis's netlist
$(SELFTEST_BUILD)/synth/netlist.v: $(call selftest_stamp,synth)

# Layout each stage starts from, and the stage before it
selftest_input_insert = $(SELFTEST_START)
selftest_input_spares = $(SELFTEST_BUILD)/insert/tl1_top.odb
selftest_input_stitch = $(SELFTEST_BUILD)/spares/tl1_top.odb
selftest_input_repair = $(SELFTEST_BUILD)/stitch/tl1_top.odb
selftest_input_route = $(SELFTEST_BUILD)/repair/tl1_top.odb
selftest_before_spares := insert
selftest_before_stitch := spares
selftest_before_repair := stitch
selftest_before_route := repair

# Inputs, settings and environment that a stage has beyond the common ones
selftest_inputs_insert = $(SELFTEST_NETLIST) $(SELFTEST_DIR)/chains.tcl $(SELFTEST_DIR)/scan_netlist.tcl $(SELFTEST_DIR)/inversions.tcl
selftest_inputs_repair = $(SELFTEST_SHIFT_SDC) $(SELFTEST_BANK_NETLIST)
selftest_settings_insert = netlist=$(SELFTEST_NETLIST)
selftest_env_insert = NETLIST_IN=$(abspath $(SELFTEST_BUILD)/insert/scan/netlist.v)
selftest_env_repair = SHIFT_SDC_FILE=$(abspath $(SELFTEST_SHIFT_SDC)) BANK_NETLIST=$(abspath $(SELFTEST_BANK_NETLIST))
selftest_env_repair += CHANGED_NETS="$(foreach stage,insert spares stitch,$(abspath $(SELFTEST_BUILD)/$(stage)/changed_nets.txt))"
selftest_env_route = CHANGED_NETS=$(abspath $(SELFTEST_BUILD)/repair/changed_nets.txt)

# Stop when the period is no plain number
define selftest_period_check
@if ! [[ '$(SELFTEST_PERIOD)' =~ ^[0-9]+(\.[0-9]+)?$$ ]]; then
	  echo "no single core_period for the functional mode of the self-test revision (read '$(SELFTEST_PERIOD)')"
	  exit 1
	fi
endef

# Measure the clock at the port registers on a stage's netlist and parasitics, at both corners
# The stage's one extraction serves both corners, as in the final stage. The grade's bank comes with the netlist and
# parasitics of its own final stage, since a clean build makes the layout before any sign-off run. Before the route stage the nets that wait
# for their wires have no parasitics, so the check's annotation line fails there while the arrivals still stand. A
# stage goes on past a failed check, which tl1_top-selftest-port-clock judges on the final layout, and stops only
# when a session writes no report.
define port_clock_stage
folder=$(1)/port_clock
	rm -rf $$folder
	mkdir -p $$folder/top/layout $$folder/top/parasitics $$folder/bank/layout $$folder/bank/parasitics
	ln -s $(abspath $(3)) $$folder/top/layout/final.v
	ln -s $(abspath $(4)) $$folder/top/parasitics/SS.spef
	ln -s $(abspath $(5)) $$folder/top/parasitics/FF.spef
	ln -s $(abspath $(SELFTEST_BANK_NETLIST)) $$folder/bank/layout/final.v
	ln -s $(abspath $(dir $(SELFTEST_BANK_NETLIST)))/tl1_bank_SS.spef $$folder/bank/parasitics/SS.spef
	ln -s $(abspath $(dir $(SELFTEST_BANK_NETLIST)))/tl1_bank_FF.spef $$folder/bank/parasitics/FF.spef
	failed=0
	for corner in SS FF; do
	  set +e
	  FLOW_HOME=$(FLOW_HOME) BANK_OUT=$$folder/bank TOP_OUT=$$folder/top BANK_VIEWS=$(SELFTEST_BANK_VIEWS) \
	    REPORT_DIR=$$folder MODE=func CORNER=$$corner CORE_PERIOD=$(6) \
	    $(ROUTER) scripts/port_clock.tcl > $$folder/port_clock_$$corner.log 2>&1
	  echo $$? > $$folder/port_clock_$$corner.status
	  set -e
	  if [ ! -s $$folder/port_clock_$$corner.rpt ]; then
	    echo "port clock after $(2) at $$corner: no report, see $$folder/port_clock_$$corner.log"
	    exit 1
	  fi
	  worst=$$(sed -nE 's/^(pass|FAIL)  port_clock\/[A-Z]+\/([^:]+): [0-9]+ registers within ([0-9.]+) ps .* limit ([0-9.]+) ps$$/\3 \4 \2/p' \
	    $$folder/port_clock_$$corner.rpt | sort -n | tail -1)
	  if [ -z "$$worst" ]; then
	    echo "port clock after $(2) at $$corner: no group line in $$folder/port_clock_$$corner.rpt"
	    exit 1
	  fi
	  read -r spread limit group <<< "$$worst"
	  echo "port clock after $(2) at $$corner: worst group $$group $$spread ps off its mean, limit $$limit ps, margin $$(awk -v a=$$limit -v b=$$spread 'BEGIN { printf "%.1f", a - b }') ps" \
	    | tee -a $$folder/summary.txt
	  grep -h '^FAIL ' $$folder/port_clock_$$corner.log | tee -a $$folder/summary.txt || true
	  if [ "$$(cat $$folder/port_clock_$$corner.status)" != 0 ]; then
	    failed=$$((failed + 1))
	  fi
	done
endef
selftest_port_clock = $(call port_clock_stage,$(SELFTEST_BUILD)/$(1),$(1),$(2),$(3),$(4),$(SELFTEST_PERIOD))

# Write the netlist that the insert stage takes in: the synthesized netlist with its flops swapped for scan flops and
# each scan input and scan output connected as in the grade, traced through the grade's buffers
define selftest_scan_netlist
mkdir -p $(SELFTEST_BUILD)/insert/scan
	echo "scan chains of the grade"
	$(call selftest_env,insert) INPUT_DB=$(abspath $(SELFTEST_START)) \
	  CHAIN_FILE=$(abspath $(SELFTEST_BUILD)/insert/scan/chains.txt) $(SELFTEST_ROUTER) $(SELFTEST_DIR)/chains.tcl 2>&1 \
	  | tee $(SELFTEST_BUILD)/insert/scan/chains.log
	echo "scan netlist from $(SELFTEST_NETLIST)"
	$(call selftest_env,insert) NETLIST=$(abspath $(SELFTEST_NETLIST)) \
	  CHAIN_FILE=$(abspath $(SELFTEST_BUILD)/insert/scan/chains.txt) NETLIST_OUT=$(abspath $(SELFTEST_BUILD)/insert/scan/netlist.v) \
	  REFERENCE_OUT=$(abspath $(SELFTEST_BUILD)/insert/scan/reference.v) \
	  $(SELFTEST_ROUTER) $(SELFTEST_DIR)/scan_netlist.tcl 2>&1 | tee $(SELFTEST_BUILD)/insert/scan/scan_netlist.log
endef

# One stage from the layout of the stage before
define selftest_stage_rule
$(call selftest_stamp,$(1)): $(if $(selftest_before_$(1)),$(call selftest_stamp,$(selftest_before_$(1))),$(SELFTEST_NETLIST)) force
	$$(selftest_period_check)
	$$(call stage_begin,$$(call selftest_stamp,$(1)),$(selftest_input_$(1)) $(SELFTEST_COMMON) $(SELFTEST_DIR)/$(1).tcl \
	  $(SELFTEST_SDC) $(SELFTEST_BANK_FILES) $(selftest_inputs_$(1)),period=$(SELFTEST_PERIOD) $(selftest_settings_$(1)),\
	  $(SELFTEST_BUILD)/$(1)/tl1_top.odb,$(1) stage of the self-test revision of tl1_top)
	rm -rf $(SELFTEST_BUILD)/$(1)/reports
	$(if $(filter insert,$(1)),$$(selftest_scan_netlist))
	$$(call selftest_env,$(1)) $(selftest_env_$(1)) INPUT_DB=$$(abspath $(selftest_input_$(1))) \
	  $$(SELFTEST_ROUTER) $(SELFTEST_DIR)/$(1).tcl 2>&1 | tee $(SELFTEST_BUILD)/$(1)/$(1).log
	$$(call selftest_port_clock,$(1),$(SELFTEST_BUILD)/$(1)/tl1_top.v,$(SELFTEST_BUILD)/$(1)/reports/$(1).spef,$(SELFTEST_BUILD)/$(1)/reports/$(1).spef)
	$$(call stage_end,$$(call selftest_stamp,$(1)))
tl1_top-selftest-$(1): $(call selftest_stamp,$(1))
.PHONY: tl1_top-selftest-$(1)
endef
$(foreach stage,$(SELFTEST_STAGES),$(eval $(call selftest_stage_rule,$(stage))))

# Final layout, netlist, constraints and one SPEF a corner from the route stage, by the base's final stage
$(call selftest_stamp,final): $(call selftest_stamp,route) $(FINAL_SCRIPTS) force
	$(selftest_period_check)
	$(call stage_begin,$(call selftest_stamp,final),$(SELFTEST_BUILD)/route/tl1_top.odb $(FINAL_SCRIPTS) $(SELFTEST_SDC) \
	  $(SELFTEST_BANK_FILES),period=$(SELFTEST_PERIOD),$(SELFTEST_BUILD)/final/final.def,final views of the self-test revision of tl1_top)
	$(call selftest_env,final) INPUT_DB=$(abspath $(SELFTEST_BUILD)/route/tl1_top.odb) $(SELFTEST_ROUTER) $(FLOW_DIR)/final.tcl 2>&1 \
	  | tee $(SELFTEST_BUILD)/final/final.log
	$(call selftest_port_clock,final,$(SELFTEST_BUILD)/final/final.v,$(SELFTEST_BUILD)/final/tl1_top_SS.spef,$(SELFTEST_BUILD)/final/tl1_top_FF.spef)
	$(call stage_end,$(call selftest_stamp,final))

# Judge the port clock of the final layout at both corners: every group within its limit, every loaded driver annotated
tl1_top-selftest-port-clock: $(call selftest_stamp,final)
	@failed=0
	for corner in SS FF; do
	  status=$$(cat $(SELFTEST_BUILD)/final/port_clock/port_clock_$$corner.status 2>/dev/null || echo none)
	  if [ "$$status" != 0 ]; then
	    echo "port clock of the self-test revision at $$corner: FAIL (exit $$status)"
	    grep -h '^FAIL ' $(SELFTEST_BUILD)/final/port_clock/port_clock_$$corner.log || true
	    failed=$$((failed + 1))
	  fi
	done
	cat $(SELFTEST_BUILD)/final/port_clock/summary.txt
	if [ $$failed -gt 0 ]; then
	  echo "$@: $$failed of 2 corners failed"
	  exit 1
	fi
	echo "$@: both corners passed"

# GDS, merged as for the grade, with the grade's bank in the partitions
$(call selftest_stamp,gds): $(call selftest_stamp,final) $(FLOW_DIR)/gds.py force
	$(call stage_begin,$(call selftest_stamp,gds),$(SELFTEST_BUILD)/final/final.def $(FLOW_DIR)/gds.py $(SELFTEST_BANK_GDS) \
	  $(SELFTEST_BANK_VIEWS)/tl1_bank.lef,,$(SELFTEST_BUILD)/final/final.gds,GDS of the self-test revision of tl1_top)
	LEVEL=tl1_top FLOW_HOME=$(FLOW_HOME) DEF_FILE=$(abspath $(SELFTEST_BUILD)/final/final.def) \
	  GDS_FILE=$(abspath $(SELFTEST_BUILD)/final/final.gds) PARTITION=tl1_bank \
	  PARTITION_LEF=$(abspath $(SELFTEST_BANK_VIEWS)/tl1_bank.lef) PARTITION_GDS=$(abspath $(SELFTEST_BANK_GDS)) \
	  $(KLAYOUT) -zz -r $(FLOW_DIR)/gds.py 2>&1 | tee $(SELFTEST_BUILD)/gds/gds.log
	$(call stage_end,$(call selftest_stamp,gds))

tl1_top-selftest-final: $(call selftest_stamp,final)
tl1_top-selftest-gds: $(call selftest_stamp,gds)
tl1_top-selftest: tl1_top-selftest-gds
.PHONY: tl1_top-selftest-final tl1_top-selftest-gds tl1_top-selftest tl1_top-selftest-port-clock

# Show the revision's own checks failing on bad inputs
# The stitch stage is run on the spares stage's layout with a synchronizer pattern that names the last flop of chain
# 22, and the port clock session on a stage without parasitics. The touch count is make touch-count-selftest.
SELFTEST_BAD := $(SELFTEST_BUILD)/bad
tl1_top-selftest-bad: $(call selftest_stamp,route)
	@rm -rf $(SELFTEST_BAD)
	mkdir -p $(SELFTEST_BAD)/stitch
	status=pass

	echo "stitch stage with chain 22's last flop taken as a synchronizer"
	last=$$(sed -nE 's/^stitch: chain 22 ends on (.*)$$/\1/p' $(SELFTEST_BUILD)/stitch/stitch.log)
	if [ -z "$$last" ]; then
	  echo "no last flop of chain 22 in $(SELFTEST_BUILD)/stitch/stitch.log"
	  exit 1
	fi
	pattern=$$(sed 's/[][\\*?]/?/g' <<< "$$last")
	echo "chain 22 ends on $$last in the revision's run, matched as $$pattern"
	if $(call selftest_env,bad/stitch) INPUT_DB=$(abspath $(SELFTEST_BUILD)/spares/tl1_top.odb) \
	    SYNCHRONIZER_PATTERN="$$pattern" $(ROUTER) $(SELFTEST_DIR)/stitch.tcl > $(SELFTEST_BAD)/stitch.log 2>&1; then
	  echo "the stitch stage passed a chain that ends on a synchronizer"
	  status=FAIL
	elif ! grep -q 'stitch: chain 22 ends on the synchronizer stage' $(SELFTEST_BAD)/stitch.log; then
	  echo "the stitch stage failed, but not on the chain's end, see $(SELFTEST_BAD)/stitch.log"
	  status=FAIL
	else
	  grep 'ends on the synchronizer stage' $(SELFTEST_BAD)/stitch.log
	fi

	echo "port clock with no parasitics"
	if ( $(call selftest_port_clock,bad,$(SELFTEST_BUILD)/route/tl1_top.v,$(SELFTEST_BAD)/none.spef,$(SELFTEST_BAD)/none.spef) ) \
	    > $(SELFTEST_BAD)/port_clock.log 2>&1; then
	  echo "the port clock step passed without parasitics"
	  status=FAIL
	elif ! grep -q 'port clock after bad at SS: no report' $(SELFTEST_BAD)/port_clock.log; then
	  echo "the port clock step failed, but not on the missing report, see $(SELFTEST_BAD)/port_clock.log"
	  status=FAIL
	else
	  grep 'no report' $(SELFTEST_BAD)/port_clock.log
	fi

	echo "$@: $$status"
	[ $$status = pass ]
.PHONY: tl1_top-selftest-bad

# Abstract and one timing view per corner of the revision's top, each in a session of its own
SELFTEST_VIEW_FILES := $(SELFTEST_BUILD)/views/tl1_top.lef $(foreach code,SS FF TT,$(SELFTEST_BUILD)/views/tl1_top_$(code).lib)
$(call selftest_stamp,views): $(call selftest_stamp,final) $(VIEW_SCRIPTS) $(SELFTEST_BUILD)/sdc/tl1_top.func.sdc force
	$(call stage_begin,$(call selftest_stamp,views),$(SELFTEST_BUILD)/final/tl1_top.odb $(VIEW_SCRIPTS) \
	  $(SELFTEST_BUILD)/sdc/tl1_top.func.sdc $(SELFTEST_BANK_FILES),,$(SELFTEST_VIEW_FILES),timing views of the self-test revision of tl1_top)
	for corner in $(foreach corner,$(VIEW_CORNERS),$(firstword $(subst :, ,$(corner)))); do
	  echo "timing view of the self-test revision of tl1_top at the $$corner corner"
	  $(call router_env,tl1_top,$(SELFTEST_BUILD)/views) INPUT_DB=$(abspath $(SELFTEST_BUILD)/final/tl1_top.odb) \
	    VIEW_CORNER=$$corner SDC_FILE=$(abspath $(SELFTEST_BUILD)/sdc/tl1_top.func.sdc) BANK_VIEWS=$(abspath $(SELFTEST_BANK_VIEWS)) \
	    $(SELFTEST_ROUTER) $(FLOW_DIR)/views.tcl 2>&1 | tee $(SELFTEST_BUILD)/views/views.$$corner.log
	done
	$(call stage_end,$(call selftest_stamp,views))
tl1_top-selftest-views: $(call selftest_stamp,views)
.PHONY: tl1_top-selftest-views

# Picture of the revision, with its new cells and spare groups marked
SELFTEST_PICTURE_LEFS := $(SELFTEST_BANK_VIEWS)/tl1_bank.lef $(PLATFORM_DIR)/lef/fakeram7_64x256.lef \
  $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
tl1_top-selftest-picture: $(call selftest_stamp,final) eco/tl1_top_selftest/picture.py
	$(PYTHON_EXE) eco/tl1_top_selftest/picture.py --def $(SELFTEST_BUILD)/final/final.def \
	  --grade $(BUILD)/tl1_top_1050/final/final.def $(foreach lef,$(SELFTEST_PICTURE_LEFS),--lef $(lef)) \
	  --out $(SELFTEST_BUILD)/final/tl1_top_selftest.png
.PHONY: tl1_top-selftest-picture

# Whole sign-off of the revision
# Its windows of the deck are drawn with a seed of the revision's own, as for the speed revisions.
SELFTEST_SEED := 3
tl1_top-selftest-signoff: $(call selftest_stamp,gds)
	signoff run signoff/tl1_top_selftest.toml --out $(BUILD)/signoff/tl1_top_selftest --seed $(SELFTEST_SEED) \
	  -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)
.PHONY: tl1_top-selftest-signoff

# Hand-off of the revision: the grade's views with the self-test's top, its stage scripts, patches and spare list
handoff-tl1_top-selftest: $(call selftest_stamp,gds) $(call selftest_stamp,views) \
  $(foreach mode,$(MODES),$(SELFTEST_BUILD)/sdc/tl1_top.$(mode).sdc)
	rm -rf $(HANDOFF)/tl1_top_selftest
	mkdir -p $(HANDOFF)/tl1_top_selftest/eco
	cd $(HANDOFF)/tl1_top_selftest
	from=$(abspath $(SELFTEST_BUILD))
	cp $$from/final/final.gds tl1_top.gds
	cp $$from/views/tl1_top.lef $(foreach code,$(CORNER_CODES),$$from/views/tl1_top_$(code).lib) .
	cp $$from/final/final.v tl1_top.v
	cp $(foreach code,$(CORNER_CODES),$$from/final/tl1_top_$(code).spef) .
	cp $(foreach mode,$(MODES),$$from/sdc/tl1_top.$(mode).sdc) .
	cp $$from/final/tl1_top.sdc tl1_top.func.written.sdc
	cp $$from/spares/spares.txt tl1_top.spares.txt
	cp $(CURDIR)/eco/eco.tcl $(CURDIR)/flow/final.tcl $(CURDIR)/$(SELFTEST_DIR)/*.tcl $(CURDIR)/$(SELFTEST_DIR)/*.patch eco/
	for stage in $(SELFTEST_STAGES); do
	  if [ -f $$from/$$stage/reports/changes.txt ]; then
	    cp $$from/$$stage/reports/changes.txt eco/$$stage.changes.txt
	  fi
	  if [ -f $$from/$$stage/reports/figures.txt ]; then
	    cp $$from/$$stage/reports/figures.txt eco/$$stage.figures.txt
	  fi
	done
	cd $(CURDIR)
	python3 scripts/handoff_manifest.py --level tl1_top --revision selftest --clock "1.05 GHz with the self-test" \
	  --report $(BUILD)/signoff/tl1_top_selftest/report.json $(HANDOFF)/tl1_top_selftest
handoff: handoff-tl1_top-selftest
.PHONY: handoff-tl1_top-selftest
