# Equivalence of the self-test revision with its patched synthesis

# The reference is the patched synthesis with its flops swapped for scan flops and its scan inputs and outputs wired as
# in the grade, before the insert stage pushes inversions through its gates. The final netlist is held against it with
# scan_en at 0, so that the new flops' places in the chains do not count. Both carry the grade's bank netlist, and the
# spare cells, which no reference holds, are taken out of the final netlist's copy.

# Write the job of a top-level proof for the inputs in folder $(1), scan_en held at 0
define top_equiv_job
{
  echo "input_paths:"
  echo "  - ['inputs/reference/netlist1.v', 'inputs/reference/netlist2.v']"
  echo "  - ['inputs/final/netlist1.v', 'inputs/final/netlist2.v']"
  echo "verilog_design1_top: 'tl1_top'"
  echo "verilog_design2_top: 'tl1_top'"
  echo "liberty_files: [$(subst $(space),$(comma) ,$(strip $(foreach lib,$(SLOW_LIBS) $(MACRO_LIBS),'$(lib)')))]"
  echo "registers: paired"
  echo "clock: $(equiv_clocks_tl1_top)"
  echo "control_rule: off"
  echo "constants: {scan_en: 0}"
  echo "threads: $(THREADS)"
  echo "budget_wall_s: $(EQUIV_WALL)"
  echo "report_json: report.json"
} > $(1)/job.yaml
endef

# Prove the final netlist equal to the reference
SELFTEST_EQUIV := $(SELFTEST_BUILD)/equiv
tl1_top-selftest-equiv: $(call selftest_stamp,final)
	@start=$$(date +%s)
	work=$$(realpath -m $(SELFTEST_EQUIV))
	rm -rf $$work
	mkdir -p $$work/inputs/reference $$work/inputs/final
	cp $(SELFTEST_BUILD)/insert/scan/reference.v $$work/inputs/reference/netlist1.v
	cp $(SELFTEST_BANK_NETLIST) $$work/inputs/reference/netlist2.v
	awk '/^[ \t]*[A-Za-z0-9_]+[ \t]+spare_[A-Za-z0-9_]+[ \t]*\(/ { skipping = 1; spares++ }
	  !skipping { print } skipping && /\);/ { skipping = 0 }
	  END { print spares " spare cells taken out" > "/dev/stderr" }' $(SELFTEST_BUILD)/final/final.v > $$work/inputs/final/netlist1.v
	cp $(SELFTEST_BANK_NETLIST) $$work/inputs/final/netlist2.v
	$(call top_equiv_job,$$work)
	echo "equivalence check of the self-test revision with its patched synthesis, wall budget $(EQUIV_WALL) s"
	(cd $$work && $(EQUIV) --config job.yaml 2>&1 | tee equiv.log)
	echo "equivalence check of the self-test revision took $$(( $$(date +%s) - start )) s"
.PHONY: tl1_top-selftest-equiv

# Show the check failing on a final netlist whose first NOR2 is read as an AND2
tl1_top-selftest-equiv-bad: tl1_top-selftest-equiv
	@work=$$(realpath -m $(SELFTEST_EQUIV))/bad
	rm -rf $$work
	mkdir -p $$work/inputs
	cp -r $$work/../inputs/reference $$work/inputs/
	mkdir -p $$work/inputs/final
	cp $$work/../inputs/final/netlist2.v $$work/inputs/final/
	awk '!done && /^[ \t]*NOR2xp33_ASAP7_75t_[A-Z]+[ \t]/ { sub(/NOR2xp33_ASAP7_75t_[A-Z]+/, "AND2x2_ASAP7_75t_R"); done = 1; print "changed: " $$0 > "/dev/stderr" }
	  { print }' $$work/../inputs/final/netlist1.v > $$work/inputs/final/netlist1.v
	cp $$work/../job.yaml $$work/job.yaml
	set +e
	(cd $$work && $(EQUIV) --config job.yaml > equiv.log 2>&1)
	status=$$?
	set -e
	grep -h 'Verdict' $$work/equiv.log || true
	if [ $$status -ne 1 ]; then
	  echo "$@: the check gave exit $$status on a changed gate, not 1"
	  exit 1
	fi
	echo "$@: the check found the changed gate"
.PHONY: tl1_top-selftest-equiv-bad
