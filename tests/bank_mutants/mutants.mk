# Bank mutants of revision metal_fix's whole sign-off, copied by hand

BANK_MUTANTS_BUILD := $(BUILD)/bank_mutants
BANK_MUTANTS_DIR := tests/bank_mutants
BANK_MUTANTS := $(addprefix $(BANK_MUTANTS_DIR)/,plru_set34.patch slot15_way2.patch)
BANK_MUTANTS_BAD := $(BANK_MUTANTS_DIR)/bad_reordered_or.patch
.PHONY: bank-mutants bank-mutants-bad

# The cases that catch these mutants join the fill race run, so only that run is repeated. The DIVERGED check's runner
# reads its run list when the recipe expands, which a target-specific value sets.
bank-mutants bank-mutants-bad: DIVERGED_RUNS := fill_race

# Run the unmutated copy, then each patch of $(1) on its own copy of the RTL into folder $(2)
# Sets rows and survivors. A patch that does not apply, or a run without a bench verdict, fails the check.
define bank_mutant_rows
rows=0
survivors=0
rm -rf $(2)
mkdir -p $(2)/unmutated
$(call diverged_runs,$(METAL_FIX_SRC)/rtl,$(2)/unmutated)
if [ -n "$$failed$$unjudged" ]; then
  echo "the unmutated copy failed$$failed$$unjudged, so no mutant can be judged"
  exit 1
fi
echo "unmutated copy: every run passed"
for patch in $(1); do
  name=$$(basename $$patch .patch)
  rows=$$((rows + 1))
  mkdir -p $(2)/$$name
  cp -r $(METAL_FIX_SRC)/rtl $(2)/$$name/
  if ! patch --quiet --batch --forward --no-backup-if-mismatch -p1 -d $(2)/$$name < $$patch; then
    echo "mutant $$name: $$patch did not apply"
    exit 1
  fi
  $(call diverged_runs,$(2)/$$name/rtl,$(2)/$$name)
  if [ -n "$$unjudged" ]; then
    echo "mutant $$name: no bench verdict in$$unjudged, see $(2)/$$name"
    exit 1
  elif [ -n "$$failed" ]; then
    echo "mutant $$name: caught by$$failed: $$(grep -m1 '^BENCH FAIL.*cycle' $(2)/$$name/*.log)"
  else
    echo "mutant $$name: survived every run"
    survivors=$$((survivors + 1))
  fi
done
if [ $$rows -eq 0 ]; then
  echo "no mutant patches given"
  exit 1
fi
endef

# Every mutant copy must fail the run
bank-mutants: tl1_top-metal-fix-src $(BANK_MUTANTS)
	@$(call bank_mutant_rows,$(BANK_MUTANTS),$(BANK_MUTANTS_BUILD)/table)
	if [ $$survivors -gt 0 ]; then
	  echo "$@: FAIL, $$survivors of $$rows mutants survived"
	  exit 1
	fi
	echo "$@: pass, $$rows of $$rows mutants caught"

# Show that the check fails on a rewrite that changes no behaviour
bank-mutants-bad: tl1_top-metal-fix-src $(BANK_MUTANTS_BAD)
	@$(call bank_mutant_rows,$(BANK_MUTANTS_BAD),$(BANK_MUTANTS_BUILD)/bad)
	if [ $$survivors -ne $$rows ]; then
	  echo "the check caught $$((rows - survivors)) of $$rows rewrites that change no behaviour"
	  echo "$@: FAIL"
	  exit 1
	fi
	echo "the check failed on $$rows rewrite that changes no behaviour, as it should"
	echo "$@: pass"
