# Flat timing across the partitions

BUILD ?= build
FLOW_HOME ?= /opt/orfs/flow
STA ?= sta
FLAT_THREADS ?= 4

# Sign-off runs of the base revision, judged at the constraints' own 960 MHz
FLAT_BANK_OUT ?= $(BUILD)/signoff/tl1_bank
FLAT_TOP_OUT ?= $(BUILD)/signoff/tl1_top
FLAT_BANK_VIEWS ?= $(BUILD)/tl1_bank/views

# Sign-off runs of the ECO revisions, each judged at the period of its top's sign-off configuration
FLAT_ECO_BANK_OUT ?= $(BUILD)/signoff/tl1_bank_eco
FLAT_ECO_TOP_OUT ?= $(BUILD)/signoff/tl1_top_eco
FLAT_ECO_BANK_VIEWS ?= $(BUILD)/tl1_bank_eco/views
FLAT_ECO_PERIOD ?= $(call revision_period,tl1_top_eco)
FLAT_1050_BANK_OUT ?= $(BUILD)/signoff/tl1_bank_1050
FLAT_1050_TOP_OUT ?= $(BUILD)/signoff/tl1_top_1050
FLAT_1050_BANK_VIEWS ?= $(BUILD)/tl1_bank_1050/views
FLAT_1050_PERIOD ?= $(call revision_period,tl1_top_1050)

# Sign-off run of the self-test revision of the top, with the grade's bank, at the period of its configuration
FLAT_SELFTEST_BANK_OUT ?= $(BUILD)/signoff/tl1_bank_1050
FLAT_SELFTEST_TOP_OUT ?= $(BUILD)/signoff/tl1_top_selftest
FLAT_SELFTEST_BANK_VIEWS ?= $(BUILD)/tl1_bank_1050/views
FLAT_SELFTEST_PERIOD ?= $(call revision_period,tl1_top_selftest)

FLAT_BASE_TARGETS := flat-timing flat-timing-bad flat-summary port-clock port-clock-bad
FLAT_ECO_TARGETS := $(addsuffix -eco,$(FLAT_BASE_TARGETS))
FLAT_1050_TARGETS := flat-timing-1050 flat-summary-1050 port-clock-1050
FLAT_SELFTEST_TARGETS := $(addsuffix -selftest,$(FLAT_BASE_TARGETS))
.PHONY: $(FLAT_BASE_TARGETS) $(FLAT_ECO_TARGETS) $(FLAT_1050_TARGETS) $(FLAT_SELFTEST_TARGETS)

# Give each target its revision's inputs
$(FLAT_BASE_TARGETS): flat_revision = base
$(FLAT_BASE_TARGETS): flat_suffix =
$(FLAT_BASE_TARGETS): flat_build = $(BUILD)/flat
$(FLAT_BASE_TARGETS): flat_period =
$(FLAT_BASE_TARGETS): flat_bank_out = $(FLAT_BANK_OUT)
$(FLAT_BASE_TARGETS): flat_top_out = $(FLAT_TOP_OUT)
$(FLAT_BASE_TARGETS): flat_bank_views = $(FLAT_BANK_VIEWS)
$(FLAT_BASE_TARGETS): flat_bank_out_name = FLAT_BANK_OUT
$(FLAT_BASE_TARGETS): flat_top_out_name = FLAT_TOP_OUT
$(FLAT_ECO_TARGETS): flat_revision = 1.0 GHz
$(FLAT_ECO_TARGETS): flat_suffix = -eco
$(FLAT_ECO_TARGETS): flat_build = $(BUILD)/flat_eco
$(FLAT_ECO_TARGETS): flat_period = $(FLAT_ECO_PERIOD)
$(FLAT_ECO_TARGETS): flat_bank_out = $(FLAT_ECO_BANK_OUT)
$(FLAT_ECO_TARGETS): flat_top_out = $(FLAT_ECO_TOP_OUT)
$(FLAT_ECO_TARGETS): flat_bank_views = $(FLAT_ECO_BANK_VIEWS)
$(FLAT_ECO_TARGETS): flat_bank_out_name = FLAT_ECO_BANK_OUT
$(FLAT_ECO_TARGETS): flat_top_out_name = FLAT_ECO_TOP_OUT
$(FLAT_1050_TARGETS): flat_revision = 1.05 GHz
$(FLAT_1050_TARGETS): flat_suffix = -1050
$(FLAT_1050_TARGETS): flat_build = $(BUILD)/flat_1050
$(FLAT_1050_TARGETS): flat_period = $(FLAT_1050_PERIOD)
$(FLAT_1050_TARGETS): flat_bank_out = $(FLAT_1050_BANK_OUT)
$(FLAT_1050_TARGETS): flat_top_out = $(FLAT_1050_TOP_OUT)
$(FLAT_1050_TARGETS): flat_bank_views = $(FLAT_1050_BANK_VIEWS)
$(FLAT_1050_TARGETS): flat_bank_out_name = FLAT_1050_BANK_OUT
$(FLAT_1050_TARGETS): flat_top_out_name = FLAT_1050_TOP_OUT
$(FLAT_SELFTEST_TARGETS): flat_revision = self-test
$(FLAT_SELFTEST_TARGETS): flat_suffix = -selftest
$(FLAT_SELFTEST_TARGETS): flat_build = $(BUILD)/flat_selftest
$(FLAT_SELFTEST_TARGETS): flat_period = $(FLAT_SELFTEST_PERIOD)
$(FLAT_SELFTEST_TARGETS): flat_bank_out = $(FLAT_SELFTEST_BANK_OUT)
$(FLAT_SELFTEST_TARGETS): flat_top_out = $(FLAT_SELFTEST_TOP_OUT)
$(FLAT_SELFTEST_TARGETS): flat_bank_views = $(FLAT_SELFTEST_BANK_VIEWS)
$(FLAT_SELFTEST_TARGETS): flat_bank_out_name = FLAT_SELFTEST_BANK_OUT
$(FLAT_SELFTEST_TARGETS): flat_top_out_name = FLAT_SELFTEST_TOP_OUT

# Check whose stop on a missing period each revision's bad run shows: the self-test revision its own, the others the
# 1.05 GHz grade's
$(FLAT_BASE_TARGETS) $(FLAT_ECO_TARGETS): flat_period_target = flat-timing-1050
$(FLAT_BASE_TARGETS) $(FLAT_ECO_TARGETS): flat_period_name = FLAT_1050_PERIOD
$(FLAT_SELFTEST_TARGETS): flat_period_target = flat-timing-selftest
$(FLAT_SELFTEST_TARGETS): flat_period_name = FLAT_SELFTEST_PERIOD

FLAT_RUNS := func_SS func_FF shift_SS shift_FF
FLAT_SCRIPTS := scripts/flat_timing.tcl scripts/port_clock.tcl scripts/report.tcl flow/settings.tcl \
  constraints/tl1_top.func.sdc constraints/tl1_top.shift.sdc
flat_inputs = $(flat_top_out)/layout/final.v $(flat_bank_out)/layout/final.v \
  $(foreach corner,SS FF,$(flat_top_out)/parasitics/$(corner).spef $(flat_bank_out)/parasitics/$(corner).spef) \
  $(FLAT_SCRIPTS)
flat_view_inputs = $(foreach corner,SS FF,$(flat_bank_views)/tl1_bank_$(corner).lib)
flat_env = FLOW_HOME=$(FLOW_HOME) BANK_OUT=$(flat_bank_out) TOP_OUT=$(flat_top_out) BANK_VIEWS=$(flat_bank_views) \
  REPORT_DIR=$(flat_build)
FLAT_STA = $(STA) -no_init -no_splash -threads $(FLAT_THREADS) -exit

# Stop before any session when one of the inputs $(1) is missing
# The inputs are not make prerequisites, so that no target here starts the flow or a sign-off run.
define flat_check_inputs
echo "$@: $(flat_revision) revision, sign-off runs $(flat_top_out) and $(flat_bank_out)"
if [ "$(flat_revision)" != base ] && ! [[ "$(flat_period)" =~ ^[0-9]+(\.[0-9]+)?$$ ]]; then
  echo "FAIL  inputs: no single clock period for the $(flat_revision) revision (read '$(flat_period)')"
  exit 1
fi
missing=0
for file in $(1); do
  if [ ! -s $$file ]; then
    echo "FAIL  inputs: $$file is missing or empty"
    missing=$$((missing + 1))
  fi
done
if [ $$missing -gt 0 ]; then
  echo "$@: $$missing inputs missing, nothing was timed"
  exit 1
fi
mkdir -p $(flat_build)
endef

# Run one session for a name, mode, corner and clock period, with any further settings, and keep its exit status
# The sessions run one after another, so that they stay within the thread budget.
define flat_session
flat_session() {
  local name=$$1 mode=$$2 corner=$$3 period=$$4
  shift 4
  echo "flat timing $$name"
  rm -f $(flat_build)/$$name.*
  set +e
  env $(flat_env) MODE=$$mode CORNER=$$corner CORE_PERIOD=$$period RUN_NAME=$$name "$$@" \
    $(FLAT_STA) scripts/flat_timing.tcl > $(flat_build)/$$name.log 2>&1
  echo $$? > $(flat_build)/$$name.status
  set -e
  grep -E '^(pass|FAIL) |^flat timing of' $(flat_build)/$$name.log || true
}
endef

# Run the port clock check at one corner into a folder, with any further settings, and keep its exit status
define port_clock_session
port_clock_session() {
  local corner=$$1 folder=$$2
  shift 2
  echo "port clock at $$corner"
  mkdir -p $$folder
  rm -f $$folder/port_clock_$$corner.*
  set +e
  env $(flat_env) REPORT_DIR=$$folder MODE=func CORNER=$$corner CORE_PERIOD=$(flat_period) "$$@" \
    $(FLAT_STA) scripts/port_clock.tcl > $$folder/port_clock_$$corner.log 2>&1
  echo $$? > $$folder/port_clock_$$corner.status
  set -e
  if [ -f $$folder/port_clock_$$corner.rpt ]; then
    cat $$folder/port_clock_$$corner.rpt
  else
    echo "no report from the session at $$corner (exit $$(cat $$folder/port_clock_$$corner.status)), see $$folder/port_clock_$$corner.log"
  fi
}
endef

# Run the revision's target $(1) with the FF SPEF of level $(2) left out, and require it to stop on its inputs
define flat_missing_spef
missing=$(flat_build)/missing_FF_$(2)
rm -rf $$missing
mkdir -p $$missing/parasitics
ln -s $(abspath $(flat_$(2)_out))/layout $$missing/layout
ln -s $(abspath $(flat_$(2)_out))/parasitics/SS.spef $$missing/parasitics/SS.spef
echo "$(1)$(flat_suffix) with the $(2)'s FF SPEF left out"
if $(MAKE) --no-print-directory $(1)$(flat_suffix) $(flat_$(2)_out_name)=$$missing > $$missing.log 2>&1; then
  echo "$(1)$(flat_suffix) passed without the $(2)'s FF SPEF"
  status=FAIL
elif ! grep -q "^FAIL  inputs: $$missing/parasitics/FF.spef is missing" $$missing.log; then
  echo "$(1)$(flat_suffix) failed, but not on the missing FF SPEF, see $$missing.log"
  status=FAIL
else
  grep '^FAIL\|nothing was timed' $$missing.log
fi
endef

# Write one row for each run and view from the figures lines, then judge every run
define flat_summary
summary=$(flat_build)/summary.txt
figure() {
  sed -nE "s/.* $$2=([^ ]+).*/\1/p" <<< "$$1"
}
{
  echo "Flat and hierarchical timing of tl1_top, $(flat_revision) revision, slack in ps"
  echo "Sign-off runs $(flat_top_out) and $(flat_bank_out), views $(flat_bank_views)"
  echo
  printf '%-10s %-13s %9s %9s %10s %7s %9s %9s %7s %11s %6s %7s  %s\n' run view period "setup WNS" "setup TNS" \
    failing "hold WNS" "hold TNS" failing unannotated time memory verdict
  for name in $(FLAT_RUNS); do
    status=$$(cat $(flat_build)/$$name.status 2>/dev/null || echo none)
    if [ "$$status" = 0 ]; then
      verdict="pass"
    else
      verdict="FAIL (exit $$status)"
    fi
    for view in flat hierarchical; do
      line=$$(grep -hE "^figures $$view " $(flat_build)/$$name.log $(flat_build)/$$name.hierarchical.log 2>/dev/null | head -1 || true)
      if [ -z "$$line" ]; then
        printf '%-10s %-13s %s\n' $$name $$view "no figures: the session failed"
        continue
      fi
      printf '%-10s %-13s %9.1f %9s %10s %7s %9s %9s %7s %11s %5ss %5sMB  %s\n' $$name $$view \
        $$(awk '{print $$5}' <<< "$$line") $$(figure "$$line" setup_wns) $$(figure "$$line" setup_tns) \
        $$(figure "$$line" setup_failing) $$(figure "$$line" hold_wns) $$(figure "$$line" hold_tns) \
        $$(figure "$$line" hold_failing) $$(figure "$$line" loaded_unannotated) $$(figure "$$line" seconds) \
        $$(figure "$$line" memory_mb) "$$([ $$view = flat ] && echo "$$verdict" || echo "-")"
    done
  done
  echo
  for check in setup:SS hold:FF; do
    IFS=: read -r kind corner <<< "$$check"
    values=""
    for mode in func shift; do
      line=$$(grep -hE "^figures flat $$mode $$corner " $(flat_build)/$${mode}_$$corner.log 2>/dev/null | head -1 || true)
      values="$$values $$mode $$([ -n "$$line" ] && figure "$$line" $${kind}_wns || echo none) ps,"
    done
    echo "Flat $$kind WNS at $$corner:$${values%,}"
  done
  echo "Setup is judged at SS and hold at FF, and every run also judges the other check at its corner."
  echo "Unannotated counts drivers with loads that no SPEF covers."
} > $$summary
cat $$summary

# Judge the runs
failed=0
for name in $(FLAT_RUNS); do
  if [ "$$(cat $(flat_build)/$$name.status 2>/dev/null)" != 0 ]; then
    failed=$$((failed + 1))
  fi
done
if [ $$failed -gt 0 ]; then
  echo "$(subst summary,timing,$@): $$failed of $(words $(FLAT_RUNS)) runs failed"
  exit 1
fi
echo "$(subst summary,timing,$@): all $(words $(FLAT_RUNS)) runs passed"
endef

# Time both modes at both corners, functional mode at the revision's clock
flat-timing flat-timing-eco flat-timing-1050 flat-timing-selftest flat-timing-metal-fix:
	@$(call flat_check_inputs,$(flat_inputs) $(flat_view_inputs))
	rm -f $(flat_build)/summary.txt
	$(flat_session)
	for name in $(FLAT_RUNS); do
	  IFS=_ read -r mode corner <<< "$$name"
	  flat_session $$name $$mode $$corner "$$([ $$mode = func ] && echo "$(flat_period)" || true)"
	done
	$(flat_summary)

# Write the summary again from the logs of earlier runs
flat-summary flat-summary-eco flat-summary-1050 flat-summary-selftest flat-summary-metal-fix:
	@$(flat_summary)

# Show the flat check failing on a clock it cannot meet, on a partition left without its parasitics, on a missing
# SPEF and on a revision without a clock period
flat-timing-bad flat-timing-bad-eco flat-timing-bad-selftest flat-timing-bad-metal-fix:
	@$(call flat_check_inputs,$(flat_inputs) $(flat_view_inputs))
	$(flat_session)
	status=pass

	flat_session func_SS_800 func SS 800
	if [ "$$(cat $(flat_build)/func_SS_800.status)" = 0 ] || ! grep -q '^FAIL  timing/setup' $(flat_build)/func_SS_800.log; then
	  echo "the flat check did not fail setup at 800 ps"
	  status=FAIL
	fi

	flat_session unannotated_SS func SS "$(flat_period)" BANK_SPEF_INSTANCES="u_bank0 u_bank1 u_bank3"
	if [ "$$(cat $(flat_build)/unannotated_SS.status)" = 0 ] || ! grep -q '^FAIL  annotation/unannotated' $(flat_build)/unannotated_SS.log; then
	  echo "the flat check did not fail annotation with u_bank2 left without its SPEF"
	  status=FAIL
	fi

	$(call flat_missing_spef,flat-timing,bank)

	# Require a revision's check to stop when it finds no period for its revision
	echo "$(flat_period_target) with no clock period"
	if $(MAKE) --no-print-directory $(flat_period_target) $(flat_period_name)= > $(flat_build)/no_period.log 2>&1; then
	  echo "$(flat_period_target) passed without a clock period"
	  status=FAIL
	elif ! grep -q '^FAIL  inputs: no single clock period' $(flat_build)/no_period.log; then
	  echo "$(flat_period_target) failed, but not on the missing period, see $(flat_build)/no_period.log"
	  status=FAIL
	else
	  grep '^FAIL' $(flat_build)/no_period.log
	fi

	echo "$@: $$status"
	[ $$status = pass ]

# Measure the clock at the port registers at both corners in functional mode
port-clock port-clock-eco port-clock-1050 port-clock-selftest:
	@$(call flat_check_inputs,$(flat_inputs))
	$(port_clock_session)
	failed=0
	for corner in SS FF; do
	  port_clock_session $$corner $(flat_build)
	  if [ "$$(cat $(flat_build)/port_clock_$$corner.status)" != 0 ]; then
	    failed=$$((failed + 1))
	  fi
	done
	if [ $$failed -gt 0 ]; then
	  echo "$@: $$failed of 2 corners failed"
	  exit 1
	fi
	echo "$@: both corners passed"

# Show the port clock check failing on a spread bar that the registers cannot meet and on a missing SPEF
# Every group at FF, the tighter corner, lies more than 5 ps off its mean, so a 5 ps bar must fail.
PORT_CLOCK_BAD_LIMIT ?= 5.0
port-clock-bad port-clock-bad-eco port-clock-bad-selftest port-clock-bad-metal-fix:
	@$(call flat_check_inputs,$(flat_inputs))
	$(port_clock_session)
	status=pass

	port_clock_session FF $(flat_build)/bad PORT_SPREAD_LIMIT=$(PORT_CLOCK_BAD_LIMIT) > /dev/null
	grep -E '^FAIL ' $(flat_build)/bad/port_clock_FF.log || true
	if [ "$$(cat $(flat_build)/bad/port_clock_FF.status)" = 0 ] || ! grep -q '^FAIL  port_clock/FF/' $(flat_build)/bad/port_clock_FF.log; then
	  echo "the port clock check did not fail a $(PORT_CLOCK_BAD_LIMIT) ps bar"
	  status=FAIL
	fi

	$(call flat_missing_spef,port-clock,top)

	echo "$@: $$status"
	[ $$status = pass ]
