# Flat timing across the partitions

BUILD ?= build
FLOW_HOME ?= /opt/orfs/flow
STA ?= sta

.PHONY: flat-timing port-clock flat-timing-bad

FLAT_BUILD := $(BUILD)/flat
FLAT_BANK_FINAL ?= $(BUILD)/tl1_bank/final
FLAT_BANK_VIEWS ?= $(BUILD)/tl1_bank/views
FLAT_TOP_FINAL ?= $(BUILD)/tl1_top/final
FLAT_THREADS ?= 4

# Judged runs, then the raised clock, which is reported beside them until the ECO rounds meet it
FLAT_RUNS := func_SS func_FF shift_SS shift_FF
FLAT_RAISED_RUNS := func_SS_1000 func_FF_1000
FLAT_INPUTS := $(FLAT_TOP_FINAL)/final.v $(FLAT_BANK_FINAL)/final.v \
  $(foreach corner,SS FF,$(FLAT_TOP_FINAL)/tl1_top_$(corner).spef $(FLAT_BANK_FINAL)/tl1_bank_$(corner).spef \
  $(FLAT_BANK_VIEWS)/tl1_bank_$(corner).lib) \
  scripts/flat_timing.tcl scripts/report.tcl flow/settings.tcl constraints/tl1_top.func.sdc constraints/tl1_top.shift.sdc

FLAT_ENV = FLOW_HOME=$(FLOW_HOME) BANK_FINAL=$(FLAT_BANK_FINAL) BANK_VIEWS=$(FLAT_BANK_VIEWS) \
  TOP_FINAL=$(FLAT_TOP_FINAL) REPORT_DIR=$(FLAT_BUILD)
FLAT_STA = $(STA) -no_init -no_splash -threads $(FLAT_THREADS) -exit

# Run one session for a name, mode, corner and clock period, with any further settings, and keep its exit status
# The sessions run one after another, so that they stay within the thread budget.
define flat_session
flat_session() {
  local name=$$1 mode=$$2 corner=$$3 period=$$4
  shift 4
  echo "flat timing $$name"
  rm -f $(FLAT_BUILD)/$$name.*
  set +e
  env $(FLAT_ENV) MODE=$$mode CORNER=$$corner CORE_PERIOD=$$period RUN_NAME=$$name "$$@" \
    $(FLAT_STA) scripts/flat_timing.tcl > $(FLAT_BUILD)/$$name.log 2>&1
  echo $$? > $(FLAT_BUILD)/$$name.status
  set -e
  grep -E '^(pass|FAIL) |^flat timing of' $(FLAT_BUILD)/$$name.log || true
}
endef

# Write one row for each run and view from the figures lines, then judge the runs at the base clock
define flat_summary
summary=$(FLAT_BUILD)/summary.txt
{
  echo "Flat and hierarchical timing of tl1_top, slack in ps"
  echo
  printf '%-14s %-13s %9s %9s %10s %7s %9s %9s %7s %11s %6s %7s  %s\n' run view period "setup WNS" "setup TNS" \
    failing "hold WNS" "hold TNS" failing unannotated time memory verdict
  for name in $(FLAT_RUNS) $(FLAT_RAISED_RUNS); do
    status=$$(cat $(FLAT_BUILD)/$$name.status 2>/dev/null || echo none)
    if [[ " $(FLAT_RAISED_RUNS) " == *" $$name "* ]]; then
      verdict="reported"
    elif [ "$$status" = 0 ]; then
      verdict="pass"
    else
      verdict="FAIL (exit $$status)"
    fi
    for view in flat hierarchical; do
      line=$$(grep -hE "^figures $$view " $(FLAT_BUILD)/$$name.log $(FLAT_BUILD)/$$name.hierarchical.log 2>/dev/null | head -1 || true)
      if [ -z "$$line" ]; then
        printf '%-14s %-13s %s\n' $$name $$view "no figures: the session failed"
        continue
      fi
      field() { sed -nE "s/.* $$1=([^ ]+).*/\1/p" <<< "$$line"; }
      printf '%-14s %-13s %9.1f %9s %10s %7s %9s %9s %7s %11s %5ss %5sMB  %s\n' $$name $$view \
        $$(awk '{print $$5}' <<< "$$line") $$(field setup_wns) $$(field setup_tns) $$(field setup_failing) \
        $$(field hold_wns) $$(field hold_tns) $$(field hold_failing) $$(field loaded_unannotated) \
        $$(field seconds) $$(field memory_mb) "$$([ $$view = flat ] && echo "$$verdict" || echo "-")"
    done
  done
  echo
  echo "Setup is judged at SS and hold at FF, and every run also judges the other check at its corner."
  echo "Unannotated counts drivers with loads that no SPEF covers. The 1.0 GHz rows are reported and not judged."
} > $$summary
cat $$summary

# Judge the runs at the base clock
failed=0
for name in $(FLAT_RUNS); do
  if [ "$$(cat $(FLAT_BUILD)/$$name.status 2>/dev/null)" != 0 ]; then
    failed=$$((failed + 1))
  fi
done
if [ $$failed -gt 0 ]; then
  echo "flat-timing: $$failed of $(words $(FLAT_RUNS)) runs failed"
  exit 1
fi
echo "flat-timing: all $(words $(FLAT_RUNS)) runs passed"
endef

flat-timing: $(FLAT_INPUTS)
	@mkdir -p $(FLAT_BUILD)
	$(flat_session)
	for name in $(FLAT_RUNS) $(FLAT_RAISED_RUNS); do
	  IFS=_ read -r mode corner period <<< "$$name"
	  flat_session $$name $$mode $$corner "$$period"
	done
	$(flat_summary)

# Write the summary again from the logs of earlier runs
.PHONY: flat-summary
flat-summary:
	@$(flat_summary)

# Measure the clock at the port registers at both corners in functional mode
port-clock: $(FLAT_INPUTS) scripts/port_clock.tcl
	@mkdir -p $(FLAT_BUILD)
	failed=0
	for corner in SS FF; do
	  echo "port clock at $$corner"
	  rm -f $(FLAT_BUILD)/port_clock_$$corner.*
	  if env $(FLAT_ENV) MODE=func CORNER=$$corner $(FLAT_STA) scripts/port_clock.tcl > $(FLAT_BUILD)/port_clock_$$corner.log 2>&1; then
	    status=0
	  else
	    status=$$?
	    failed=$$((failed + 1))
	  fi
	  if [ -f $(FLAT_BUILD)/port_clock_$$corner.rpt ]; then
	    cat $(FLAT_BUILD)/port_clock_$$corner.rpt
	  else
	    echo "no report from the session at $$corner (exit $$status), see $(FLAT_BUILD)/port_clock_$$corner.log"
	  fi
	done
	if [ $$failed -gt 0 ]; then
	  echo "port-clock: $$failed of 2 corners failed"
	  exit 1
	fi
	echo "port-clock: both corners passed"

# Show the flat check failing on a clock it cannot meet and on a partition left without its parasitics
flat-timing-bad: $(FLAT_INPUTS)
	@mkdir -p $(FLAT_BUILD)
	$(flat_session)
	status=pass

	flat_session func_SS_800 func SS 800
	if [ "$$(cat $(FLAT_BUILD)/func_SS_800.status)" = 0 ] || ! grep -q '^FAIL  timing/setup' $(FLAT_BUILD)/func_SS_800.log; then
	  echo "the flat check did not fail setup at 800 ps"
	  status=FAIL
	fi

	flat_session unannotated_SS func SS "" BANK_SPEF_INSTANCES="u_bank0 u_bank1 u_bank3"
	if [ "$$(cat $(FLAT_BUILD)/unannotated_SS.status)" = 0 ] || ! grep -q '^FAIL  annotation/unannotated' $(FLAT_BUILD)/unannotated_SS.log; then
	  echo "the flat check did not fail annotation with u_bank2 left without its SPEF"
	  status=FAIL
	fi

	echo "flat-timing-bad: $$status"
	[ $$status = pass ]
