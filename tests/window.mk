# Window divergence after a passing self-test

WINDOW_BUILD := $(BUILD)/window_divergence
WINDOW_BENCH := tl1_ref_pkg.sv tl1_axi_l2.sv tl1_ring_driver.sv tl1_top_tb.sv
.PHONY: window-divergence-selftest window-divergence-metal-fix

# Run the bench's window_divergence case on a revision's patched copy and require all eight targets flagged
# $(1) names the log, $(2) the revision, $(3) is its copy of the sources and $(4) its clock period in ps. The case
# plants one real difference after each passing self-test, sends the clear that a controller sends after reading
# INJECTED high, and counts the targets whose FAULT bit 0 and fault_lockstep pin are still set once STATUS bit 0
# reads 0.
define window_divergence_run
@$(call require_inputs,$(3)/rtl/tl1_pkg.sv $(3)/rtl/tl1_lockstep_compare.sv $(addprefix $(3)/tb/,$(WINDOW_BENCH)))
mkdir -p $(WINDOW_BUILD)
log=$(WINDOW_BUILD)/$(1).log
sources="$$(ls $(3)/rtl/tl1_pkg.sv; ls $(3)/rtl/*.sv | grep -v '/tl1_pkg\.sv$$' | sort)"
if ! [[ "$(4)" =~ ^[0-9]+(\.[0-9]+)?$$ ]]; then
  echo "$@: FAIL, no single core period for the $(2) (read '$(4)')"
  exit 1
fi
period_ns=$$(awk 'BEGIN { printf "%.6f", $(4) / 1000 }')
echo "window divergence case on the $(2), core period $$period_ns ns"
status=0
$(call simulate,tl1_top_tb,,$(3)/tb,$$sources $(SRAM_MODELS) $(addprefix -v ,$(CELL_MODELS)) \
  $(addprefix $(3)/tb/,$(WINDOW_BENCH))) +test=window_divergence +period_ns=$$period_ns > $$log 2>&1 || status=$$?
grep -E '^\[[0-9]+\] window divergence, target|^FIGURE window_divergences_flagged|BENCH' $$log || true
flagged=$$(sed -nE 's/^FIGURE window_divergences_flagged ([0-9]+)$$/\1/p' $$log)
if [ -z "$$flagged" ]; then
  echo "the run printed no FIGURE window_divergences_flagged line (simulator status $$status), see $$log"
  echo "$@: FAIL"
  exit 1
fi
if [ $$status -ne 0 ] || ! grep -q '^BENCH PASS$$' $$log || [ "$$flagged" -lt 8 ]; then
  echo "$@: FAIL, $$flagged of 8 window divergences flagged (simulator status $$status)"
  exit 1
fi
echo "$@: pass, $$flagged of 8 window divergences flagged"
endef

# The self-test revision lets the clear wipe out a real difference that arrives after the controller's read of
# SELFTEST, so this check fails there and stands in signoff/pending
window-divergence-selftest: tl1_top-selftest-src
	$(call window_divergence_run,selftest,self-test revision,$(SELFTEST_SRC),$(SELFTEST_PERIOD))

# The same case on revision metal_fix, whose DIVERGED holds the fault through that clear
window-divergence-metal-fix: tl1_top-metal-fix-src
	$(call window_divergence_run,metal_fix,revision metal_fix,$(METAL_FIX_SRC),$(METAL_FIX_PERIOD))
