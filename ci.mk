# Checks of the project's own, and the CI entry point

OPENROAD ?= openroad
CHECK_ENV = FLOW_HOME=$(FLOW_HOME) BANK_LEF=$(CURDIR)/$(BANK_VIEWS)/tl1_bank.lef

.PHONY: ci check-floorplan check-floorplan-bad $(foreach level,$(LEVELS),check-floorplan-$(level))

# Hold each placed level and the flow's settings to the floorplan and scan targets
define floorplan_check
check-floorplan-$(1): $(BUILD)/$(1)/floorplan/$(1).def $(BUILD)/$(1)/place/$(1).def
	$(CHECK_ENV) LEVEL=$(1) STAGE=floorplan DEF=$(BUILD)/$(1)/floorplan/$(1).def \
	  $(OPENROAD) -no_splash -exit scripts/check_floorplan.tcl
	$(CHECK_ENV) LEVEL=$(1) STAGE=placed DEF=$(BUILD)/$(1)/place/$(1).def \
	  $(OPENROAD) -no_splash -exit scripts/check_floorplan.tcl
endef
$(foreach level,$(LEVELS),$(eval $(call floorplan_check,$(level))))
check-floorplan: $(foreach level,$(LEVELS),check-floorplan-$(level))

# Show that the check fails on a bad layout: a data SRAM turned to face the core edge, and bank 2 left unmirrored
check-floorplan-bad: $(BUILD)/tl1_bank/place/tl1_bank.def $(BUILD)/tl1_top/place/tl1_top.def
	@mkdir -p $(BUILD)/checks/bad
	sed '/u_data.u_macro fakeram_256x128/s/) FN /) N /' $(BUILD)/tl1_bank/place/tl1_bank.def > $(BUILD)/checks/bad/tl1_bank.def
	sed '/- u_bank2 tl1_bank/s/) FN /) N /' $(BUILD)/tl1_top/place/tl1_top.def > $(BUILD)/checks/bad/tl1_top.def
	for level in tl1_bank tl1_top; do \
	  if $(CHECK_ENV) LEVEL=$$level STAGE=placed DEF=$(BUILD)/checks/bad/$$level.def \
	      $(OPENROAD) -no_splash -exit scripts/check_floorplan.tcl > $(BUILD)/checks/bad/$$level.log 2>&1; then \
	    echo "the floorplan check passed a bad $$level layout"; exit 1; \
	  fi; \
	  grep '^FAIL' $(BUILD)/checks/bad/$$level.log; \
	done
	@echo "the floorplan check failed both bad layouts, as it should"

# Sign-off checks of the sources at both levels: the lock, the design description, the testbench, coverage and mutants
SIGNOFF_SOURCE_CHECKS ?= lock,design,bench,coverage,mutants
define signoff_source_check
signoff-source-$(1):
	signoff run signoff/$(1).toml --only $(SIGNOFF_SOURCE_CHECKS) --out $(BUILD)/ci/$(1) -j 4
endef
$(foreach level,$(LEVELS),$(eval $(call signoff_source_check,$(level))))
.PHONY: $(foreach level,$(LEVELS),signoff-source-$(level))

# The configurations of the ECO revisions read the same sources, so a landing checks only that they include the
# locked limits, and the self-test revision's with them
.PHONY: signoff-lock-eco
signoff-lock-eco:
	$(foreach level,$(LEVELS),$(foreach revision,eco 1050,signoff run signoff/$(level)_$(revision).toml --only lock \
	  --out $(BUILD)/ci/$(level)_$(revision)
	))
	signoff run signoff/tl1_top_selftest.toml --only lock --out $(BUILD)/ci/tl1_top_selftest_lock

# The self-test revision reads the copy of the sources that make patches, so a landing makes the copy and checks its
# design description and testbench
.PHONY: signoff-source-selftest
signoff-source-selftest:
	$(MAKE) --no-print-directory tl1_top-selftest-src
	signoff run signoff/tl1_top_selftest.toml --only lock,design,bench --out $(BUILD)/ci/tl1_top_selftest -j 4

# Revision metal_fix reads its own copy, with the self-test revision's patches and then its own, which a landing
# checks the same way. Its bench runs the window divergence case of every target in its lockstep run.
.PHONY: signoff-source-metal-fix
signoff-source-metal-fix:
	$(MAKE) --no-print-directory tl1_top-metal-fix-src
	signoff run signoff/tl1_top_metal_fix.toml --only lock,design,bench --out $(BUILD)/ci/tl1_top_metal_fix -j 4

# Every check of a landing, with a closing count
# The sign-off runs take about ten minutes each on four cores, so they run beside the flow. The self-test revision's
# listed miss window-divergence-selftest is left out, since a landing must pass and that check fails by design.
CI_CHECKS := bg:signoff-source-tl1_top bg:signoff-source-tl1_bank bg:signoff-source-selftest bg:signoff-source-metal-fix \
  bg:formal signoff-lock-eco \
  tl1_bank-place tl1_bank-equiv tl1_bank-early \
  tl1_top-place tl1_top-early check-floorplan check-floorplan-bad \
  scan-sim scan-sim-bad xprop xprop-bad fault-inject fault-inject-bad formal-bad
ci:
	scripts/run_checks.sh $(CI_CHECKS)
