# Bank mutants of revision metal_fix's whole sign-off, copied by hand

BANK_MUTANTS_BUILD := $(BUILD)/bank_mutants
BANK_MUTANTS_DIR := tests/bank_mutants
BANK_MUTANTS := $(addprefix $(BANK_MUTANTS_DIR)/,plru_set34.patch slot15_way2.patch)
BANK_MUTANTS_BAD := $(BANK_MUTANTS_DIR)/bad_reordered_or.patch
FLUSH_MUTANTS := $(BANK_MUTANTS_DIR)/flush_fault_term.patch
.PHONY: bank-mutants bank-mutants-bad flush-mutants

# The cases that catch these mutants join the fill race run, so only that run is repeated. The DIVERGED check's runner
# reads its run list when the recipe expands, which a target-specific value sets.
bank-mutants bank-mutants-bad: DIVERGED_RUNS := fill_race

# Run the unmutated copy, then each patch of $(1) on its own copy of the RTL in folder $(2)
# A patch that does not apply fails the check.
define bank_mutant_rows
$(call mutant_start,$(2))
for patch in $(1); do
  name=$$(basename $$patch .patch)
  mkdir -p $(2)/$$name
  cp -r $(METAL_FIX_SRC)/rtl $(2)/$$name/
  if ! patch --quiet --batch --forward --no-backup-if-mismatch -p1 -d $(2)/$$name < $$patch; then
    echo "mutant $$name: $$patch did not apply"
    exit 1
  fi
  $(call mutant_judge,$(2))
done
endef

# Every mutant copy must fail the run
bank-mutants: tl1_top-metal-fix-src $(BANK_MUTANTS)
	@$(call bank_mutant_rows,$(BANK_MUTANTS),$(BANK_MUTANTS_BUILD)/table)
	$(call mutant_verdict,$(BANK_MUTANTS),caught)

# Show that the check fails on a rewrite that changes no behaviour
bank-mutants-bad: tl1_top-metal-fix-src $(BANK_MUTANTS_BAD)
	@$(call bank_mutant_rows,$(BANK_MUTANTS_BAD),$(BANK_MUTANTS_BUILD)/bad)
	$(call mutant_verdict,$(BANK_MUTANTS_BAD),unchanged)

# The flush's lockstep fault term of revision metal_fix's whole sign-off, copied by hand, against the flush run
# The case that catches it flushes while the fault of an ID difference is set, with the pair's offers in step.
flush-mutants: DIVERGED_RUNS := flush
flush-mutants: tl1_top-metal-fix-src $(FLUSH_MUTANTS)
	@$(call bank_mutant_rows,$(FLUSH_MUTANTS),$(BANK_MUTANTS_BUILD)/flush)
	$(call mutant_verdict,$(FLUSH_MUTANTS),caught)
