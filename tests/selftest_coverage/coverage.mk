# Coverage of the self-test revision's alarm path self-test

COVERAGE_BUILD := $(BUILD)/selftest_coverage
COVERAGE_DIR := tests/selftest_coverage
COVERAGE_TIMEOUT ?= 120
COVERAGE_BENCH = $(addprefix $(TEST_SELFTEST_SRC)/tb/,tl1_ref_pkg.sv tl1_axi_l2.sv tl1_ring_driver.sv tl1_top_tb.sv)
.PHONY: selftest-coverage selftest-coverage-bad

# Run the lockstep test once for each row of a table, with that row's fault forced, and judge the run against the row
# $(1) is the table, $(2) the folder of the runs. Sets rows and misses.
define coverage_rows
rows=0
misses=0
mkdir -p $(2)
sources="$(selftest_rtl)"
while read -r fault start failing divergence; do
  case "$$fault" in ''|'#'*) continue ;; esac
  rows=$$((rows + 1))
  echo "selftest coverage: run $$rows, $$fault from $$start"
  status=0
  timeout $(COVERAGE_TIMEOUT) $(call simulate,tl1_top_tb,,$(TEST_SELFTEST_SRC)/tb,$$sources $(SRAM_MODELS) \
    $(addprefix -v ,$(CELL_MODELS)) $(COVERAGE_BENCH) $(COVERAGE_DIR)/alarm_faults.sv --top selftest_alarm_faults) \
    +test=lockstep +fault=$$fault +fault_start=$$start > $(2)/$$fault.log 2>&1 || status=$$?
  python3 $(COVERAGE_DIR)/judge.py --log $(2)/$$fault.log --status $$status --fault $$fault --start $$start \
    --failing $$failing --divergence $$divergence || misses=$$((misses + 1))
done < $(1)
if [ $$rows -eq 0 ]; then
  echo "no rows in $(1)"
  misses=1
fi
endef

selftest-coverage: $(COVERAGE_DIR)/faults.txt $(COVERAGE_DIR)/alarm_faults.sv $(COVERAGE_DIR)/judge.py
	@$(call require_inputs,$(TEST_SELFTEST_SRC)/rtl/tl1_lockstep_compare.sv $(COVERAGE_BENCH) \
	  $(TEST_SELFTEST_SRC)/tb/tl1_selftest_cases.svh)
	start_time=$$(date +%s)
	rm -rf $(COVERAGE_BUILD)/table
	$(call coverage_rows,$(COVERAGE_DIR)/faults.txt,$(COVERAGE_BUILD)/table)
	echo "$@: $$misses of $$rows rows missed, $$(( $$(date +%s) - start_time )) s"
	if [ $$misses -gt 0 ]; then
	  echo "$@: FAIL"
	  exit 1
	fi
	echo "$@: pass"

# Show that the check fails on a table whose rows expect what the self-test cannot give
selftest-coverage-bad: $(COVERAGE_DIR)/faults_bad.txt $(COVERAGE_DIR)/alarm_faults.sv $(COVERAGE_DIR)/judge.py
	@$(call require_inputs,$(TEST_SELFTEST_SRC)/rtl/tl1_lockstep_compare.sv $(COVERAGE_BENCH) \
	  $(TEST_SELFTEST_SRC)/tb/tl1_selftest_cases.svh)
	rm -rf $(COVERAGE_BUILD)/bad
	$(call coverage_rows,$(COVERAGE_DIR)/faults_bad.txt,$(COVERAGE_BUILD)/bad)
	if [ $$misses -ne $$rows ]; then
	  echo "the coverage check passed $$((rows - misses)) of $$rows wrong rows"
	  echo "$@: FAIL"
	  exit 1
	fi
	echo "the coverage check failed all $$rows wrong rows, as it should"
	echo "$@: pass"
