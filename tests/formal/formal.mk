# Formal proofs

.PHONY: formal formal-bad

FORMAL_BUILD := $(BUILD)/formal
FORMAL_RUN := tests/formal/run_proof.sh
FORMAL_MUTANT := $(FORMAL_BUILD)/survivor/tl1_bank_lookup_mutant.sv
FORMAL_OBSERVABLE := $(FORMAL_BUILD)/observable/tl1_bank_lookup_mutant.sv
FORMAL_BROKEN := $(FORMAL_BUILD)/broken/tl1_bank_queue.sv

# Stop unless the edit of $(1) into $(2) changed exactly $(3) lines
define formal_edit_check
changed=$$(diff $(1) $(2) | grep -c '^[<>]' || true)
	if [ "$$changed" != $(3) ]; then
	  echo "edit of $(1) into $(2): FAIL, $$changed lines changed where $(3) were meant"
	  exit 1
	fi
	echo "edited copy $(2) written"
endef

# Copy the lookup with s3_hit loaded in every cycle rather than only when S2 advances, as the surviving mutant has it
$(FORMAL_MUTANT): rtl/tl1_bank_lookup.sv tests/formal/formal.mk
	@mkdir -p $(@D)
	sed -e 's/^module tl1_bank_lookup$$/module tl1_bank_lookup_mutant/' -e '/^        s3_hit <= hit;$$/d' \
	  -e 's/^      s3_allocate <= allocate;$$/&\n      s3_hit <= hit;/' $< > $@
	$(call formal_edit_check,$<,$@,4)

# Copy the lookup with s3_hit never loaded, a mutant that the ports show
$(FORMAL_OBSERVABLE): rtl/tl1_bank_lookup.sv tests/formal/formal.mk
	@mkdir -p $(@D)
	sed -e 's/^module tl1_bank_lookup$$/module tl1_bank_lookup_mutant/' -e '/^        s3_hit <= hit;$$/d' $< > $@
	$(call formal_edit_check,$<,$@,3)

# Copy the queue with the head wrapping at 31 instead of the last entry
$(FORMAL_BUILD)/broken/tl1_bank_queue.sv: rtl/tl1_bank_queue.sv tests/formal/formal.mk
	@mkdir -p $(@D)
	sed "s/head == LAST_INDEX/head == 5'd31/" $< > $@
	$(call formal_edit_check,$<,$@,2)

# Prove the queue pointers and the lookup against its surviving mutant
formal: $(FORMAL_MUTANT)
	@start=$$(date +%s)
	failed=0
	$(FORMAL_RUN) "queue pointers" tests/formal/queue_pointers.sby rtl $(FORMAL_BUILD)/queue_pointers PASS \
	  || failed=$$((failed + 1))
	FORMAL_COPY=$(dir $(FORMAL_MUTANT)) $(FORMAL_RUN) "lookup against its surviving mutant" \
	  tests/formal/lookup_miter.sby survivor $(FORMAL_BUILD)/lookup_miter PASS || failed=$$((failed + 1))

	seconds=$$(( $$(date +%s) - start ))
	if [ $$failed -eq 0 ]; then
	  echo "formal: pass, 2 of 2 proved in $$seconds s"
	else
	  echo "formal: FAIL, $$failed of 2 not proved, in $$seconds s"
	  exit 1
	fi

# Show each proof failing on a broken copy, and the mutant's hit bit differing when every cycle is compared
formal-bad: $(FORMAL_MUTANT) $(FORMAL_OBSERVABLE) $(FORMAL_BROKEN)
	@start=$$(date +%s)
	failed=0
	FORMAL_COPY=$(FORMAL_BUILD)/broken $(FORMAL_RUN) "queue pointers, head wrapping at 31" \
	  tests/formal/queue_pointers.sby broken $(FORMAL_BUILD)/bad/queue_pointers FAIL head_in_range \
	  || failed=$$((failed + 1))
	FORMAL_COPY=$(dir $(FORMAL_OBSERVABLE)) $(FORMAL_RUN) "lookup against an observable mutant" \
	  tests/formal/lookup_miter.sby observable $(FORMAL_BUILD)/bad/lookup_observable FAIL hit_equal \
	  || failed=$$((failed + 1))
	FORMAL_COPY=$(dir $(FORMAL_MUTANT)) $(FORMAL_RUN) "surviving mutant, hit compared in every cycle" \
	  tests/formal/lookup_miter.sby survivor_every_cycle $(FORMAL_BUILD)/bad/lookup_every_cycle FAIL hit_equal \
	  || failed=$$((failed + 1))

	seconds=$$(( $$(date +%s) - start ))
	if [ $$failed -eq 0 ]; then
	  echo "formal-bad: pass, 3 of 3 failed with a counterexample, in $$seconds s"
	else
	  echo "formal-bad: FAIL, $$failed of 3 gave no counterexample, in $$seconds s"
	  exit 1
	fi
