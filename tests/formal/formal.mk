# Formal proofs

.PHONY: formal formal-bad

FORMAL_BUILD := $(BUILD)/formal
FORMAL_RUN := tests/formal/run_proof.sh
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

# Copy the queue with the head wrapping at 31 instead of the last entry
$(FORMAL_BUILD)/broken/tl1_bank_queue.sv: rtl/tl1_bank_queue.sv tests/formal/formal.mk
	@mkdir -p $(@D)
	sed "s/head == LAST_INDEX/head == 5'd31/" $< > $@
	$(call formal_edit_check,$<,$@,2)

# Prove the queue pointers
formal:
	@start=$$(date +%s)
	failed=0
	$(FORMAL_RUN) "queue pointers" tests/formal/queue_pointers.sby rtl $(FORMAL_BUILD)/queue_pointers PASS \
	  || failed=$$((failed + 1))

	seconds=$$(( $$(date +%s) - start ))
	if [ $$failed -eq 0 ]; then
	  echo "formal: pass, 1 of 1 proved in $$seconds s"
	else
	  echo "formal: FAIL, $$failed of 1 not proved, in $$seconds s"
	  exit 1
	fi

# Show the proof failing on a broken copy
formal-bad: $(FORMAL_BROKEN)
	@start=$$(date +%s)
	failed=0
	FORMAL_COPY=$(FORMAL_BUILD)/broken $(FORMAL_RUN) "queue pointers, head wrapping at 31" \
	  tests/formal/queue_pointers.sby broken $(FORMAL_BUILD)/bad/queue_pointers FAIL head_in_range \
	  || failed=$$((failed + 1))

	seconds=$$(( $$(date +%s) - start ))
	if [ $$failed -eq 0 ]; then
	  echo "formal-bad: pass, 1 of 1 failed with a counterexample, in $$seconds s"
	else
	  echo "formal-bad: FAIL, $$failed of 1 gave no counterexample, in $$seconds s"
	  exit 1
	fi
