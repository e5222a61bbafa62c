# Hand-made mutants of revision metal_fix's DIVERGED logic

DIVERGED_BUILD := $(BUILD)/diverged_mutants
DIVERGED_DIR := tests/diverged_mutants
DIVERGED_RUNS := lockstep flush ring reset_core reset_ring reset_both
DIVERGED_BENCH = $(addprefix $(METAL_FIX_SRC)/tb/,tl1_ref_pkg.sv tl1_axi_l2.sv tl1_ring_driver.sv tl1_top_tb.sv)
.PHONY: diverged-mutants diverged-mutants-bad

# Run the bench's DIVERGED runs on the RTL folder $(1), logs into $(2). Sets failed to the runs that printed BENCH FAIL
# and unjudged to the runs that ended without a bench verdict.
define diverged_runs
failed=""
unjudged=""
if ! [[ "$(METAL_FIX_PERIOD)" =~ ^[0-9]+(\.[0-9]+)?$$ ]]; then
  echo "no single core period for revision metal_fix (read '$(METAL_FIX_PERIOD)')"
  exit 1
fi
sources="$$(ls $(1)/tl1_pkg.sv; ls $(1)/*.sv | grep -v '/tl1_pkg\.sv$$' | sort)"
period_ns=$$(awk 'BEGIN { printf "%.6f", $(METAL_FIX_PERIOD) / 1000 }')
for run in $(DIVERGED_RUNS); do
  status=0
  $(call simulate,tl1_top_tb,,$(METAL_FIX_SRC)/tb,$$sources $(SRAM_MODELS) $(addprefix -v ,$(CELL_MODELS)) \
    $(DIVERGED_BENCH)) +test=$$run +period_ns=$$period_ns > $(2)/$$run.log 2>&1 || status=$$?
  if [ $$status -eq 0 ] && grep -q '^BENCH PASS$$' $(2)/$$run.log; then
    continue
  elif grep -q '^BENCH FAIL' $(2)/$$run.log; then
    failed="$$failed $$run"
  else
    unjudged="$$unjudged $$run"
  fi
done
endef

# Start a mutant table in folder $(1): the unmutated copy must pass every run. Sets rows and survivors.
define mutant_start
rows=0
survivors=0
rm -rf $(1)
mkdir -p $(1)/unmutated
$(call diverged_runs,$(METAL_FIX_SRC)/rtl,$(1)/unmutated)
if [ -n "$$failed$$unjudged" ]; then
  echo "the unmutated copy failed$$failed$$unjudged, so no mutant can be judged"
  exit 1
fi
echo "unmutated copy: every run passed"
endef

# Judge mutant $$name, whose RTL copy is in folder $(1)/$$name/rtl
# A run without a bench verdict counts as neither caught nor passed, and fails the check.
define mutant_judge
rows=$$((rows + 1))
$(call diverged_runs,$(1)/$$name/rtl,$(1)/$$name)
if [ -n "$$unjudged" ]; then
  echo "mutant $$name: no bench verdict in$$unjudged, see $(1)/$$name"
  exit 1
elif [ -n "$$failed" ]; then
  echo "mutant $$name: caught by$$failed: $$(grep -h -m1 '^BENCH FAIL' $(1)/$$name/*.log | head -1)"
else
  echo "mutant $$name: survived every run"
  survivors=$$((survivors + 1))
fi
endef

# End a table of mutants read from $(1): every mutant caught, or, for a table of rewrites that change nothing, none
define mutant_verdict
if [ $$rows -eq 0 ]; then
  echo "no mutant in $(1)"
  exit 1
fi
if [ "$(2)" = caught ]; then
  if [ $$survivors -gt 0 ]; then
    echo "$@: FAIL, $$survivors of $$rows mutants survived"
    exit 1
  fi
  echo "$@: pass, $$rows of $$rows mutants caught"
else
  if [ $$survivors -ne $$rows ]; then
    echo "the check caught $$((rows - survivors)) of $$rows rewrites that change no behaviour"
    echo "$@: FAIL"
    exit 1
  fi
  echo "the check failed on $$rows rewrite that changes no behaviour, as it should"
  echo "$@: pass"
fi
endef

# Run the unmutated copy, then each row of table $(1), a name and a sed expression on tl1_lockstep_compare.sv, in
# folder $(2)
define diverged_rows
$(call mutant_start,$(2))
while read -r name expression; do
  case "$$name" in ''|'#'*) continue ;; esac
  mkdir -p $(2)/$$name/rtl
  cp $(METAL_FIX_SRC)/rtl/*.sv $(2)/$$name/rtl/
  sed -i "$$expression" $(2)/$$name/rtl/tl1_lockstep_compare.sv
  if cmp -s $(METAL_FIX_SRC)/rtl/tl1_lockstep_compare.sv $(2)/$$name/rtl/tl1_lockstep_compare.sv; then
    echo "mutant $$name: the expression changed nothing in tl1_lockstep_compare.sv"
    exit 1
  fi
  $(call mutant_judge,$(2))
done < $(1)
endef

# Every mutant of the table must fail at least one run
diverged-mutants: tl1_top-metal-fix-src $(DIVERGED_DIR)/mutants.txt
	@$(call diverged_rows,$(DIVERGED_DIR)/mutants.txt,$(DIVERGED_BUILD)/table)
	$(call mutant_verdict,$(DIVERGED_DIR)/mutants.txt,caught)

# Show that the check fails on a rewrite that changes no behaviour
diverged-mutants-bad: tl1_top-metal-fix-src $(DIVERGED_DIR)/mutants_bad.txt
	@$(call diverged_rows,$(DIVERGED_DIR)/mutants_bad.txt,$(DIVERGED_BUILD)/bad)
	$(call mutant_verdict,$(DIVERGED_DIR)/mutants_bad.txt,unchanged)
