# ECO touch count and frozen layout

SHELL := bash
.SHELLFLAGS := -o pipefail -ec
.ONESHELL:

BUILD ?= build
TOUCH_BUILD := $(BUILD)/touch
TOUCH_LEVELS := tl1_bank tl1_top

# Base of each level, and the database of every ECO round of every revision, in the order they were made
# The 1.05 GHz grade starts from the 1.0 GHz revision, so each of its rounds holds the changes of both, and every round
# is compared with the base.
BASE_DB_tl1_bank ?= $(BUILD)/tl1_bank/route/tl1_bank.odb
BASE_DB_tl1_top ?= $(BUILD)/tl1_top/route/tl1_top.odb
BASE_NETLIST_tl1_bank ?= $(BUILD)/tl1_bank/final/final.v
BASE_NETLIST_tl1_top ?= $(BUILD)/tl1_top/final/final.v
touch_rounds = $(foreach revision,$(ECO_REVISIONS),$(foreach round,$(call eco_rounds,$(1),$(revision)),$(revision)/round$(round)))

.PHONY: touch-count touch-count-bad touch-count-selftest $(addprefix touch-count-,$(TOUCH_LEVELS))

# Dump the database $(1) to $(2), unless the dump of the same database and script is there
# The dump is keyed by the hashes of the database and the script, not by file dates, which change when build
# folders are restored.
define layout_dump
if [ ! -s $(1) ]; then
	  echo "$(3): cannot read $(1)"
	  exit 1
	fi
	mkdir -p $(dir $(2))
	hash=$$(cat $(1) scripts/layout_dump.tcl | sha256sum | cut -c1-64)
	if [ -s $(2) ] && [ "$$(cat $(2).sha256 2> /dev/null)" = "$$hash" ]; then
	  echo "$(3): $(1) unchanged, dump kept"
	else
	  echo "$(3): dumping $(1)"
	  rm -f $(2) $(2).sha256
	  INPUT_DB=$(abspath $(1)) DUMP_FILE=$(abspath $(2)) $(ROUTER) scripts/layout_dump.tcl 2>&1 | tee $(2).log
	  test -s $(2)
	  echo $$hash > $(2).sha256
	fi
endef

# Compare every round of a level with its base
define touch_rule
touch-count-$(1):
	@start=$$$$(date +%s)
	$$(call layout_dump,$(BASE_DB_$(1)),$(TOUCH_BUILD)/$(1)/base.dump,base of $(1))
	failed=0
	for round in $$(call touch_rounds,$(1)); do
	  revision=$$$${round%/*}
	  name=$$$${round/\//_}
	  $$(call layout_dump,$(BUILD)/$(1)_$$$$revision/$$$${round#*/}/$(1).odb,$(TOUCH_BUILD)/$(1)/$$$$name.dump,$$$$round of $(1))
	  echo "$$$$round of $(1) against the base"
	  if ! python3 scripts/touch_count.py --level $(1) --netlist $(BASE_NETLIST_$(1)) \
	      $(TOUCH_BUILD)/$(1)/base.dump $(TOUCH_BUILD)/$(1)/$$$$name.dump | tee $(TOUCH_BUILD)/$(1)/$$$$name.log; then
	    failed=$$$$((failed + 1))
	  fi
	done
	echo "touch count of $(1) took $$$$(( $$$$(date +%s) - start )) s"
	if [ $$$$failed -gt 0 ]; then
	  echo "touch count of $(1): $$$$failed rounds failed"
	  exit 1
	fi
	echo "touch count of $(1): every round passed"
endef
$(foreach level,$(TOUCH_LEVELS),$(eval $(call touch_rule,$(level))))

# Run both levels one after the other, one router session at a time
.NOTPARALLEL: touch-count
touch-count: $(addprefix touch-count-,$(TOUCH_LEVELS))

# Self-test revision of the top, a functional ECO on the grade's final layout
# Its new logic and repair may touch 2 % of the base's instances beyond the grade, and the top 4 % since the base with
# the timing rounds. Spare cells are counted apart in both and listed by master. The names of every cell touched beyond
# the grade go to selftest_grade.names, whose removed and moved cells the frozen layout's exceptions name.
TOUCH_SELFTEST_DB ?= $(BUILD)/tl1_top_selftest/final/tl1_top.odb
TOUCH_GRADE_DB ?= $(BUILD)/tl1_top_1050/final/tl1_top.odb
TOUCH_GRADE_NETLIST ?= $(BUILD)/tl1_top_1050/final/final.v
TOUCH_GRADE_SHARE := 2
TOUCH_SPARES := spare_*

touch-count-selftest:
	@start=$$(date +%s)
	$(call layout_dump,$(BASE_DB_tl1_top),$(TOUCH_BUILD)/tl1_top/base.dump,base of tl1_top)
	$(call layout_dump,$(TOUCH_GRADE_DB),$(TOUCH_BUILD)/tl1_top/1050_final.dump,final 1.05 GHz grade of tl1_top)
	$(call layout_dump,$(TOUCH_SELFTEST_DB),$(TOUCH_BUILD)/tl1_top/selftest_final.dump,self-test revision of tl1_top)
	failed=0

	echo "self-test revision of tl1_top against the 1.05 GHz grade"
	if ! python3 scripts/touch_count.py --level tl1_top --netlist $(TOUCH_GRADE_NETLIST) \
	    --share $(TOUCH_GRADE_SHARE) --share-of $(BASE_NETLIST_tl1_top) --spares '$(TOUCH_SPARES)' \
	    --names $(TOUCH_BUILD)/tl1_top/selftest_grade.names $(TOUCH_BUILD)/tl1_top/1050_final.dump $(TOUCH_BUILD)/tl1_top/selftest_final.dump \
	    | tee $(TOUCH_BUILD)/tl1_top/selftest_grade.log; then
	  failed=$$((failed + 1))
	fi

	echo "self-test revision of tl1_top against the base"
	if ! python3 scripts/touch_count.py --level tl1_top --netlist $(BASE_NETLIST_tl1_top) --spares '$(TOUCH_SPARES)' \
	    $(TOUCH_BUILD)/tl1_top/base.dump $(TOUCH_BUILD)/tl1_top/selftest_final.dump \
	    | tee $(TOUCH_BUILD)/tl1_top/selftest_base.log; then
	  failed=$$((failed + 1))
	fi
	echo "touch count of the self-test revision took $$(( $$(date +%s) - start )) s"
	if [ $$failed -gt 0 ]; then
	  echo "touch count of the self-test revision: $$failed of 2 comparisons failed"
	  exit 1
	fi
	echo "touch count of the self-test revision: both comparisons passed"

# Show that the touch count fails bad rounds of the bank
# Each case edits the base dump: every 20th cell moved by one site (5 %), a macro moved with a supply shape
# dropped, a pin shape shifted and the die widened, one clock buffer resized, and a dump cut short. The closing counts are
# kept right in the edited dumps, so that only the cut one fails as unreadable. The self-test revision's bars add three:
# every 40th cell moved (2.5 %) against 2 %, 600 spare cells and 600 new cells against 2 %, which must count 600 and
# not 1,200, and no spare cell where spare cells are expected. A case is NAME:ITEMS:OPTIONS, with commas for spaces.
TOUCH_BAD := $(TOUCH_BUILD)/bad
TOUCH_BAD_ADDED := 600
touch_bad_cases := moved:touched frozen:macros,power_grid,pins,outline clock:clock_tree cut:input \
  share:touched:--share,2 spares:touched:--share,2,--spares,spare_* no_spares:spare_cells:--spares,spare_*

touch-count-bad:
	@$(call layout_dump,$(BASE_DB_tl1_bank),$(TOUCH_BUILD)/tl1_bank/base.dump,base of tl1_bank)
	rm -rf $(TOUCH_BAD)
	mkdir -p $(TOUCH_BAD)
	base=$(TOUCH_BUILD)/tl1_bank/base.dump

	# Move every 20th cell
	awk '$$1 == "inst" && $$3 !~ /^(TAPCELL|FILLER|DECAP)/ && ++cells % 20 == 0 { $$4 += 54 } { print }' \
	  $$base > $(TOUCH_BAD)/moved.dump

	# Move a macro, drop a supply shape, shift a pin shape and widen the die
	macro=$$(awk '$$1 == "block" { print $$2; exit }' $$base)
	awk -v macro="$$macro" '
	  ($$1 == "inst" || $$1 == "block") && $$2 == macro { $$4 += 54 }
	  $$1 == "swire" && !dropped { dropped = 1; next }
	  $$1 == "pin" && !shifted { $$4 += 10; $$6 += 10; shifted = 1 }
	  $$1 == "outline" { $$4 += 54 }
	  $$1 == "end" { $$7 -= 1 }
	  { print }' $$base > $(TOUCH_BAD)/frozen.dump

	# Resize one clock buffer
	awk '$$1 == "inst" && $$8 == "clock" && $$3 ~ /^BUFx/ && !done { sub(/^BUFx[0-9a-z]+_/, "BUFx24_", $$3); done = 1 }
	  { print }' $$base > $(TOUCH_BAD)/clock.dump

	# Cut the dump short
	head -n $$(( $$(wc -l < $$base) / 2 )) $$base > $(TOUCH_BAD)/cut.dump

	# Move every 40th cell
	awk '$$1 == "inst" && $$3 !~ /^(TAPCELL|FILLER|DECAP)/ && ++cells % 40 == 0 { $$4 += 54 } { print }' \
	  $$base > $(TOUCH_BAD)/share.dump

	# Add spare cells and as many new cells, copies of the first cells of the base
	awk -v added=$(TOUCH_BAD_ADDED) '
	  $$1 == "end" { $$3 += 2 * added }
	  { print }
	  $$1 == "inst" && $$3 !~ /^(TAPCELL|FILLER|DECAP)/ && copies < 2 * added {
	    copies++
	    name = copies <= added ? "spare_" copies : "selftest_" copies
	    print "inst", name, $$3, $$4 + 54, $$5, $$6, $$7, "-"
	  }' $$base > $(TOUCH_BAD)/spares.dump

	# Leave the spare cells out
	cp $$base $(TOUCH_BAD)/no_spares.dump

	set -f
	for case in $(touch_bad_cases); do
	  name=$${case%%:*}
	  items=$${case#*:}
	  options=""
	  if [[ "$$items" == *:* ]]; then
	    options=$$(tr , ' ' <<< $${items#*:})
	    items=$${items%%:*}
	  fi
	  echo "touch count of the $$name case$${options:+, $$options}"
	  if python3 scripts/touch_count.py --level tl1_bank --netlist $(BASE_NETLIST_tl1_bank) $$options \
	      $$base $(TOUCH_BAD)/$$name.dump > $(TOUCH_BAD)/$$name.log 2>&1; then
	    echo "the touch count passed the $$name case"
	    exit 1
	  fi
	  grep '^FAIL' $(TOUCH_BAD)/$$name.log
	  for item in $$(tr , ' ' <<< $$items); do
	    if ! grep -q "^FAIL  $${item/_/ }:" $(TOUCH_BAD)/$$name.log; then
	      echo "the touch count did not fail $${item/_/ } in the $$name case"
	      exit 1
	    fi
	  done
	done

	# Require the spare cells to be counted apart
	if ! grep -q "^FAIL  touched: $(TOUCH_BAD_ADDED) of " $(TOUCH_BAD)/spares.log \
	    || ! grep -q "^note  spare cells: $(TOUCH_BAD_ADDED) added" $(TOUCH_BAD)/spares.log; then
	  echo "the touch count did not count the $(TOUCH_BAD_ADDED) spare cells apart in the spares case"
	  exit 1
	fi
	grep '^note  spare cells: [0-9]* added' $(TOUCH_BAD)/spares.log
	echo "the touch count failed every bad round, as it should"

# Count the DRC windows that the whole sign-off runs of every revision drew on each die
# The revisions share each die's outline, and each revision's runs draw with a seed of their own. A report, not a check: a
# run folder without its window cuts fails it.
DRC_WINDOW_RUNS_tl1_bank := $(BUILD)/signoff/tl1_bank $(BUILD)/signoff/tl1_bank_eco $(BUILD)/signoff/tl1_bank_1050
DRC_WINDOW_RUNS_tl1_top := $(BUILD)/signoff/tl1_top $(BUILD)/signoff/tl1_top_eco $(BUILD)/signoff/tl1_top_1050 \
  $(BUILD)/signoff/tl1_top_selftest $(BUILD)/signoff/tl1_top_metal_fix
PYTHON_EXE ?= python3
.PHONY: drc-windows
drc-windows:
	@mkdir -p $(TOUCH_BUILD)
	$(foreach level,$(TOUCH_LEVELS),echo "DRC windows of $(level)"
	$(PYTHON_EXE) scripts/drc_windows.py --def $(BUILD)/$(level)/final/final.def $(DRC_WINDOW_RUNS_$(level)) \
	  | tee $(TOUCH_BUILD)/drc_windows_$(level).log
	)
