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

# Run the unmutated copy, then each mutant of table $(1) into folder $(2), and count the mutants that no run fails
# Sets rows and survivors. A run without a bench verdict counts as neither caught nor passed, and fails the check.
define diverged_rows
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
while read -r name expression; do
  case "$$name" in ''|'#'*) continue ;; esac
  rows=$$((rows + 1))
  mkdir -p $(2)/$$name/rtl
  cp $(METAL_FIX_SRC)/rtl/*.sv $(2)/$$name/rtl/
  sed -i "$$expression" $(2)/$$name/rtl/tl1_lockstep_compare.sv
  if cmp -s $(METAL_FIX_SRC)/rtl/tl1_lockstep_compare.sv $(2)/$$name/rtl/tl1_lockstep_compare.sv; then
    echo "mutant $$name: the expression changed nothing in tl1_lockstep_compare.sv"
    exit 1
  fi
  $(call diverged_runs,$(2)/$$name/rtl,$(2)/$$name)
  if [ -n "$$unjudged" ]; then
    echo "mutant $$name: no bench verdict in$$unjudged, see $(2)/$$name"
    exit 1
  elif [ -n "$$failed" ]; then
    echo "mutant $$name: caught by$$failed"
  else
    echo "mutant $$name: survived every run"
    survivors=$$((survivors + 1))
  fi
done < $(1)
if [ $$rows -eq 0 ]; then
  echo "no rows in $(1)"
  exit 1
fi
endef

# Every mutant of the table must fail at least one run
diverged-mutants: tl1_top-metal-fix-src $(DIVERGED_DIR)/mutants.txt
	@$(call diverged_rows,$(DIVERGED_DIR)/mutants.txt,$(DIVERGED_BUILD)/table)
	if [ $$survivors -gt 0 ]; then
	  echo "$@: FAIL, $$survivors of $$rows mutants survived"
	  exit 1
	fi
	echo "$@: pass, $$rows of $$rows mutants caught"

# Show that the check fails on a rewrite that changes no behaviour
diverged-mutants-bad: tl1_top-metal-fix-src $(DIVERGED_DIR)/mutants_bad.txt
	@$(call diverged_rows,$(DIVERGED_DIR)/mutants_bad.txt,$(DIVERGED_BUILD)/bad)
	if [ $$survivors -ne $$rows ]; then
	  echo "the check caught $$((rows - survivors)) of $$rows rewrites that change no behaviour"
	  echo "$@: FAIL"
	  exit 1
	fi
	echo "the check failed on $$rows rewrite that changes no behaviour, as it should"
	echo "$@: pass"
