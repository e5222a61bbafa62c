# Formal proofs

.PHONY: formal formal-bad

FORMAL_BUILD := $(BUILD)/formal
FORMAL_RUN := tests/formal/run_proof.sh
FORMAL_MUTANT := $(FORMAL_BUILD)/survivor/tl1_bank_lookup_mutant.sv
FORMAL_OBSERVABLE := $(FORMAL_BUILD)/observable/tl1_bank_lookup_mutant.sv
FORMAL_SKID := $(FORMAL_BUILD)/skid_survivor/tl1_bank_lookup_mutant.sv
FORMAL_SKID_OBSERVABLE := $(FORMAL_BUILD)/skid_observable/tl1_bank_lookup_mutant.sv
FORMAL_BROKEN := $(addprefix $(FORMAL_BUILD)/broken/,tl1_bank_queue.sv tl1_miss_tracker.sv tl1_top.sv)
FORMAL_STATUS := $(addprefix $(FORMAL_BUILD)/status_survivor/,tl1_sync_status.sv tl1_command_cdc_mutant.sv)
FORMAL_STATUS_OBSERVABLE := $(addprefix $(FORMAL_BUILD)/status_observable/,tl1_sync_status.sv tl1_command_cdc_mutant.sv)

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

# Copy the lookup with a push into an empty skid also writing entry 1's address, as the surviving mutant of revision
# metal_fix's draw has it
$(FORMAL_SKID): rtl/tl1_bank_lookup.sv tests/formal/formal.mk
	@mkdir -p $(@D)
	sed -e 's/^module tl1_bank_lookup$$/module tl1_bank_lookup_mutant/' \
	  -e 's/^        skid_addr_next\[0\] = req_addr;$$/&\n        skid_addr_next[1] = req_addr;/' $< > $@
	$(call formal_edit_check,$<,$@,3)

# Copy the lookup with a push into an empty skid writing entry 1's address instead of entry 0's, a mutant that the
# ports show
$(FORMAL_SKID_OBSERVABLE): rtl/tl1_bank_lookup.sv tests/formal/formal.mk
	@mkdir -p $(@D)
	sed -e 's/^module tl1_bank_lookup$$/module tl1_bank_lookup_mutant/' \
	  -e 's/^        skid_addr_next\[0\] = req_addr;$$/        skid_addr_next[1] = req_addr;/' $< > $@
	$(call formal_edit_check,$<,$@,4)

# Copy the synchronizer with its second flop loading the first during reset too, as the surviving mutant of the
# status crossing has it
$(FORMAL_BUILD)/status_survivor/tl1_sync_status.sv: rtl/tl1_sync.sv tests/formal/formal.mk
	@mkdir -p $(@D)
	sed -e 's/^module tl1_sync #($$/module tl1_sync_status #(/' -e "s/^      q <= '0;$$/      q <= first_stage;/" $< > $@
	$(call formal_edit_check,$<,$@,4)

# Copy the synchronizer with neither flop reset, a mutant that the ring shows
$(FORMAL_BUILD)/status_observable/tl1_sync_status.sv: rtl/tl1_sync.sv tests/formal/formal.mk
	@mkdir -p $(@D)
	sed -e 's/^module tl1_sync #($$/module tl1_sync_status #(/' -e "s/^      q <= '0;$$/      q <= first_stage;/" \
	  -e "s/^      first_stage <= '0;$$/      first_stage <= d;/" $< > $@
	$(call formal_edit_check,$<,$@,6)

# Copy the command crossing with that synchronizer on its status levels only
$(FORMAL_BUILD)/status_%/tl1_command_cdc_mutant.sv: rtl/tl1_command_cdc.sv tests/formal/formal.mk
	@mkdir -p $(@D)
	sed -e 's/^module tl1_command_cdc ($$/module tl1_command_cdc_mutant (/' \
	  -e '/^  tl1_sync #($$/{N;N;s/^  tl1_sync #(\(\n    \.WIDTH (6)\n  ) u_status_sync (\)$$/  tl1_sync_status #(\1/}' $< > $@
	$(call formal_edit_check,$<,$@,4)

# Copy the queue with the head wrapping at 31 instead of the last entry
$(FORMAL_BUILD)/broken/tl1_bank_queue.sv: rtl/tl1_bank_queue.sv tests/formal/formal.mk
	@mkdir -p $(@D)
	sed "s/head == LAST_INDEX/head == 5'd31/" $< > $@
	$(call formal_edit_check,$<,$@,2)

# Copy the tracker with an entry freed when its staging read starts instead of after its fill read
$(FORMAL_BUILD)/broken/tl1_miss_tracker.sv: rtl/tl1_miss_tracker.sv tests/formal/formal.mk
	@mkdir -p $(@D)
	sed "s/read_valid && read_entry == 4'(entry)/crossbar_read \&\& crossbar_entry == 4'(entry)/" $< > $@
	$(call formal_edit_check,$<,$@,2)

# Copy the top with the flush's fill term cut to the fill register, as the mutant of its line 505 has it
$(FORMAL_BUILD)/broken/tl1_top.sv: rtl/tl1_top.sv tests/formal/formal.mk
	@mkdir -p $(@D)
	sed 's/assign fill_busy = crossbar_read | read_valid | (|fill_valid);/assign fill_busy = |fill_valid;/' $< > $@
	$(call formal_edit_check,$<,$@,2)

# Succeed while the top $(1) and the flush sequencer $(2) form the drain condition that fill_drain.sv restates
formal_drain_lines = grep -qF 'assign fill_busy = crossbar_read | read_valid | (|fill_valid);' $(1) \
  && grep -qE '\.empty +\(tracker_empty\)' $(1) && grep -qE '\.tracker_empty +\(tracker_empty\)' $(1) \
  && grep -qE '\.fill_busy +\(fill_busy\)' $(1) && grep -qE '^ +& tracker_empty$$' $(2) \
  && grep -qE '^ +& ~fill_busy$$' $(2)

# Prove the queue pointers, the lookup and the status crossing against their surviving mutants and the fill drain
# terms
# The fill drain proof restates the top's fill term, so it runs only while the lines it stands for are unchanged.
formal: $(FORMAL_MUTANT) $(FORMAL_SKID) $(FORMAL_STATUS)
	@start=$$(date +%s)
	failed=0
	$(FORMAL_RUN) "queue pointers" tests/formal/queue_pointers.sby rtl $(FORMAL_BUILD)/queue_pointers PASS \
	  || failed=$$((failed + 1))
	FORMAL_COPY=$(dir $(FORMAL_MUTANT)) $(FORMAL_RUN) "lookup against its surviving mutant" \
	  tests/formal/lookup_miter.sby survivor $(FORMAL_BUILD)/lookup_miter PASS || failed=$$((failed + 1))
	FORMAL_COPY=$(dir $(FORMAL_SKID)) $(FORMAL_RUN) "lookup against its surviving skid mutant, every output in every cycle" \
	  tests/formal/lookup_miter.sby survivor_skid $(FORMAL_BUILD)/lookup_skid PASS || failed=$$((failed + 1))
	FORMAL_COPY=$(FORMAL_BUILD)/status_survivor $(FORMAL_RUN) "status crossing against its surviving mutant" \
	  tests/formal/status_sync_miter.sby survivor $(FORMAL_BUILD)/status_sync_miter PASS || failed=$$((failed + 1))

	echo "fill drain: checking the lines it stands for"
	if $(call formal_drain_lines,rtl/tl1_top.sv,rtl/tl1_flush_seq.sv); then
	  $(FORMAL_RUN) "fill drain" tests/formal/fill_drain.sby rtl $(FORMAL_BUILD)/fill_drain PASS \
	    || failed=$$((failed + 1))
	else
	  echo "fill drain: FAIL, the top's fill term or the flush's drain condition has changed"
	  failed=$$((failed + 1))
	fi

	seconds=$$(( $$(date +%s) - start ))
	if [ $$failed -eq 0 ]; then
	  echo "formal: pass, 5 of 5 proved in $$seconds s"
	else
	  echo "formal: FAIL, $$failed of 5 not proved, in $$seconds s"
	  exit 1
	fi

# Show each proof failing on a broken or observable copy, the mutant's hit bit differing when every cycle is compared,
# and the line check refusing the top's mutant
formal-bad: $(FORMAL_MUTANT) $(FORMAL_OBSERVABLE) $(FORMAL_SKID_OBSERVABLE) $(FORMAL_BROKEN) $(FORMAL_STATUS_OBSERVABLE)
	@start=$$(date +%s)
	failed=0
	FORMAL_COPY=$(FORMAL_BUILD)/broken $(FORMAL_RUN) "queue pointers, head wrapping at 31" \
	  tests/formal/queue_pointers.sby broken $(FORMAL_BUILD)/bad/queue_pointers FAIL head_in_range \
	  || failed=$$((failed + 1))
	FORMAL_COPY=$(dir $(FORMAL_OBSERVABLE)) $(FORMAL_RUN) "lookup against an observable mutant" \
	  tests/formal/lookup_miter.sby observable $(FORMAL_BUILD)/bad/lookup_observable FAIL hit_equal \
	  || failed=$$((failed + 1))
	FORMAL_COPY=$(dir $(FORMAL_SKID_OBSERVABLE)) $(FORMAL_RUN) "lookup against an observable skid mutant" \
	  tests/formal/lookup_miter.sby survivor_every_cycle $(FORMAL_BUILD)/bad/lookup_skid_observable FAIL skid_equal \
	  || failed=$$((failed + 1))
	FORMAL_COPY=$(dir $(FORMAL_MUTANT)) $(FORMAL_RUN) "surviving mutant, hit compared in every cycle" \
	  tests/formal/lookup_miter.sby survivor_every_cycle $(FORMAL_BUILD)/bad/lookup_every_cycle FAIL hit_equal \
	  || failed=$$((failed + 1))
	FORMAL_COPY=$(FORMAL_BUILD)/broken $(FORMAL_RUN) "fill drain, entry freed at its staging read" \
	  tests/formal/fill_drain.sby broken $(FORMAL_BUILD)/bad/fill_drain FAIL drain_equal \
	  || failed=$$((failed + 1))
	FORMAL_COPY=$(FORMAL_BUILD)/status_observable $(FORMAL_RUN) "status crossing against an observable mutant" \
	  tests/formal/status_sync_miter.sby observable $(FORMAL_BUILD)/bad/status_observable FAIL ring_out_data_equal \
	  || failed=$$((failed + 1))

	echo "fill drain lines, top with the mutant of its line 505: checking"
	if $(call formal_drain_lines,$(FORMAL_BUILD)/broken/tl1_top.sv,rtl/tl1_flush_seq.sv); then
	  echo "fill drain lines, top with the mutant of its line 505: FAIL, taken as unchanged"
	  failed=$$((failed + 1))
	else
	  echo "fill drain lines, top with the mutant of its line 505: pass, refused as it should"
	fi

	seconds=$$(( $$(date +%s) - start ))
	if [ $$failed -eq 0 ]; then
	  echo "formal-bad: pass, 7 of 7 bad inputs refused, in $$seconds s"
	else
	  echo "formal-bad: FAIL, $$failed of 7 bad inputs taken, in $$seconds s"
	  exit 1
	fi
