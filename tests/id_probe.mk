# Block ID and SELFTEST probe on the frozen RTL and on the two patched copies

ID_PROBE_BUILD := $(BUILD)/id_probe
ID_PROBE_BENCH := tb/tl1_ref_pkg.sv tb/tl1_ring_driver.sv tests/id_probe_tb.sv
.PHONY: id-probe id-probe-bad

# Run the probe bench on the RTL in folder $(2), expecting ID $(3) and SELFTEST present (1) or absent (0) as $(4)
# $(1) names the run. Sets verdict to pass, FAIL, or none when the run ended without a bench verdict.
define id_probe_run
mkdir -p $(ID_PROBE_BUILD)
echo "id probe $(1): $(2), expecting ID $(3) and SELFTEST $(if $(filter 1,$(4)),present,absent)"
sources="$$(ls $(2)/tl1_pkg.sv; ls $(2)/*.sv | grep -v '/tl1_pkg\.sv$$' | sort)"
status=0
$(call simulate,id_probe_tb,,,$$sources $(SRAM_MODELS) $(addprefix -v ,$(CELL_MODELS)) $(ID_PROBE_BENCH)) \
  +id=$(3) +selftest=$(4) > $(ID_PROBE_BUILD)/$(1).log 2>&1 || status=$$?
grep -E '^id_probe:|^BENCH' $(ID_PROBE_BUILD)/$(1).log || true
if [ $$status -eq 0 ] && grep -q '^BENCH PASS$$' $(ID_PROBE_BUILD)/$(1).log; then
  verdict=pass
elif grep -q '^BENCH FAIL' $(ID_PROBE_BUILD)/$(1).log; then
  verdict=FAIL
else
  verdict=none
  echo "id probe $(1): no bench verdict (simulator status $$status), see $(ID_PROBE_BUILD)/$(1).log"
fi
endef

# The frozen RTL of the speed revisions, the 1.05 GHz grade among them, has ID 7C11 and no SELFTEST, the self-test
# revision 7C11 with SELFTEST, and revision metal_fix 7C12 with SELFTEST
id-probe: tl1_top-selftest-src tl1_top-metal-fix-src
	@missed=0
	$(call id_probe_run,frozen,$(RTL_DIR),7C11,0)
	[ $$verdict = pass ] || missed=$$((missed + 1))
	$(call id_probe_run,selftest,$(SELFTEST_SRC)/rtl,7C11,1)
	[ $$verdict = pass ] || missed=$$((missed + 1))
	$(call id_probe_run,metal_fix,$(METAL_FIX_SRC)/rtl,7C12,1)
	[ $$verdict = pass ] || missed=$$((missed + 1))
	if [ $$missed -gt 0 ]; then
	  echo "$@: FAIL, $$missed of 3 runs missed"
	  exit 1
	fi
	echo "$@: pass, 3 of 3 runs"

# Show that the probe fails each copy held to another revision's ID and SELFTEST
id-probe-bad: tl1_top-selftest-src tl1_top-metal-fix-src
	@passed=0
	$(call id_probe_run,frozen_bad,$(RTL_DIR),7C12,1)
	[ $$verdict = FAIL ] || passed=$$((passed + 1))
	$(call id_probe_run,selftest_bad,$(SELFTEST_SRC)/rtl,7C12,0)
	[ $$verdict = FAIL ] || passed=$$((passed + 1))
	$(call id_probe_run,metal_fix_bad,$(METAL_FIX_SRC)/rtl,7C11,1)
	[ $$verdict = FAIL ] || passed=$$((passed + 1))
	if [ $$passed -gt 0 ]; then
	  echo "$@: FAIL, $$passed of 3 wrong expectations were not failed by the bench"
	  exit 1
	fi
	echo "the probe failed all 3 wrong expectations, as it should"
	echo "$@: pass"
