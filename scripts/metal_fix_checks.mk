# Own checks of revision metal_fix

# Revision metal_fix is a metal-only stepping of the self-test revision's final top, with the 1.05 GHz grade's bank.
# Its checks read the revision's final layout, its sign-off run and its doubly patched sources. None of them is a make
# prerequisite, so that no check starts the layout or a sign-off run, and a missing input fails the check that reads it.
METAL_FIX_FINAL ?= $(BUILD)/tl1_top_metal_fix/final
METAL_FIX_VIEWS ?= $(BUILD)/tl1_top_metal_fix/views
METAL_FIX_SPARES_USED ?= $(BUILD)/tl1_top_metal_fix/map/spares_used.txt
METAL_FIX_CHANGED_NETS ?= $(BUILD)/tl1_top_metal_fix/route/changed_nets.txt
METAL_FIX_SYNTH ?= $(BUILD)/tl1_top_metal_fix/synth/netlist.v
METAL_FIX_SOURCES ?= $(BUILD)/tl1_top_metal_fix/src
METAL_FIX_SIGNOFF ?= $(BUILD)/signoff/tl1_top_metal_fix
METAL_FIX_BANK_FINAL ?= $(BUILD)/tl1_bank_1050/final
METAL_FIX_BANK_IR ?= $(BUILD)/signoff/tl1_bank_1050/ir

# The self-test revision's final layout and spare cells, which the stepping starts from
METAL_FIX_START_FINAL ?= $(BUILD)/tl1_top_selftest/final
METAL_FIX_START_SPARES ?= $(BUILD)/tl1_top_selftest/spares/spares.txt

METAL_FIX_CHECKS := $(BUILD)/metal_fix_checks
PYTHON_EXE ?= python3

.PHONY: scan-sim-metal-fix scan-sim-bad-metal-fix xprop-metal-fix xprop-bad-metal-fix fault-inject-metal-fix \
  fault-inject-bad-metal-fix

# Name the used spare flop that holds DIVERGED, from the mapping stage's list, in the shell variable flop
define metal_fix_used_flop
flop=$$(awk '!/^#/ && NF >= 3 && $$2 ~ /^SDFH/ { print $$1 }' $(METAL_FIX_SPARES_USED))
if [ "$$(wc -w <<< "$$flop")" != 1 ]; then
  echo "FAIL  inputs: $(METAL_FIX_SPARES_USED) lists $$(wc -w <<< "$$flop") used spare scan flops, not the one that holds DIVERGED"
  exit 1
fi
endef

# Scan shift through every chain of the final netlist, with the grade bank's final netlist inside
# The used spare flop stays off the chains with its scan input and scan enable tied low, and the trace holds it to that.
# Every other flop must be on a chain, and the spare cells that still drive nothing stay off them.
SCAN_METAL_FIX := $(SCAN_BUILD)/metal_fix
scan_metal_fix_trace = python3 scripts/scan_chains.py --netlist $(1) --top tl1_top --chains $(scan_chains_tl1_top) \
  --block tl1_bank $(METAL_FIX_BANK_FINAL)/final.v core_clk=0-4 --spares '$(SCAN_SPARES)' --unscanned $(2) \
  --models $(CELL_MODELS) $(SRAM_MODELS)

scan-sim-metal-fix: $(SCAN_BUILD)/kit_flavours.v tests/scan/scan_shift_tb.sv
	@$(call require_inputs,$(METAL_FIX_FINAL)/final.v $(METAL_FIX_BANK_FINAL)/final.v $(METAL_FIX_SPARES_USED))
	$(metal_fix_used_flop)
	start=$$(date +%s)
	rm -rf $(SCAN_METAL_FIX)
	mkdir -p $(SCAN_METAL_FIX)
	echo "scan trace of revision metal_fix, $(METAL_FIX_FINAL)/final.v with $(METAL_FIX_BANK_FINAL)/final.v, $$flop off the chains"
	$(call scan_metal_fix_trace,$(METAL_FIX_FINAL)/final.v,$$flop) --json $(SCAN_METAL_FIX)/chains.json \
	  --header $(SCAN_METAL_FIX)/chains.svh 2>&1 | tee $(SCAN_METAL_FIX)/trace.log
	echo "scan shift simulation of revision metal_fix"
	if $(call simulate,scan_shift_tb,SCAN_TOP,$(SCAN_METAL_FIX),$(CELL_MODELS) $(SCAN_BUILD)/kit_flavours.v $(SRAM_MODELS) \
	    $(METAL_FIX_BANK_FINAL)/final.v $(METAL_FIX_FINAL)/final.v tests/scan/scan_shift_tb.sv) 2>&1 | tee $(SCAN_METAL_FIX)/shift.log \
	    && grep -q '^scan shift: pass' $(SCAN_METAL_FIX)/shift.log; then
	  echo "scan shift of revision metal_fix passed in $$(( $$(date +%s) - start )) s"
	else
	  echo "scan shift of revision metal_fix: FAIL"
	  exit 1
	fi

# Show the scan checks failing on three bad copies of the final netlist: the scan inputs of two top flops in chains 21
# and 23 swapped, the used spare flop's scan enable moved to scan_en, and a second spare flop given a load
# The trace of the first copy and its simulation must fail, and the trace alone of the other two.
SCAN_METAL_FIX_BAD := $(SCAN_BUILD)/bad_metal_fix

scan-sim-bad-metal-fix: $(SCAN_BUILD)/kit_flavours.v tests/scan/scan_shift_tb.sv
	@$(call require_inputs,$(METAL_FIX_FINAL)/final.v $(METAL_FIX_BANK_FINAL)/final.v $(METAL_FIX_SPARES_USED) \
	  $(SCAN_METAL_FIX)/chains.json $(SCAN_METAL_FIX)/chains.svh)
	$(metal_fix_used_flop)
	rm -rf $(SCAN_METAL_FIX_BAD)
	mkdir -p $(SCAN_METAL_FIX_BAD)
	status=pass

	# Require a trace to fail with a given message
	trace_fails() {
	  local name=$$1 message=$$2
	  if $(call scan_metal_fix_trace,$(SCAN_METAL_FIX_BAD)/$$name.v,$$flop) --json $(SCAN_METAL_FIX_BAD)/$$name.json \
	      --header $(SCAN_METAL_FIX_BAD)/$$name.svh > $(SCAN_METAL_FIX_BAD)/$$name.log 2>&1; then
	    echo "the scan trace passed the $$name copy"
	    status=FAIL
	  elif grep -m 3 "^FAIL.*$$message" $(SCAN_METAL_FIX_BAD)/$$name.log; then
	    echo "the scan trace failed the $$name copy, as it should"
	  else
	    echo "the scan trace did not fail the $$name copy with '$$message'"
	    tail -5 $(SCAN_METAL_FIX_BAD)/$$name.log
	    status=FAIL
	  fi
	}

	echo "final netlist with the scan inputs of chains 21 and 23 swapped"
	python3 scripts/swap_scan_inputs.py --netlist $(METAL_FIX_FINAL)/final.v --chains $(SCAN_METAL_FIX)/chains.json \
	  --swap 21 23 --output $(SCAN_METAL_FIX_BAD)/swapped.v
	trace_fails swapped 'chain'
	cp $(SCAN_METAL_FIX)/chains.svh $(SCAN_METAL_FIX_BAD)/chains.svh
	if $(call simulate,scan_shift_tb,SCAN_TOP,$(SCAN_METAL_FIX_BAD),$(CELL_MODELS) $(SCAN_BUILD)/kit_flavours.v \
	    $(SRAM_MODELS) $(METAL_FIX_BANK_FINAL)/final.v $(SCAN_METAL_FIX_BAD)/swapped.v tests/scan/scan_shift_tb.sv) \
	    > $(SCAN_METAL_FIX_BAD)/shift.log 2>&1; then
	  echo "the scan shift simulation passed the swapped copy"
	  status=FAIL
	elif grep '^scan shift: chain .* FAIL$$' $(SCAN_METAL_FIX_BAD)/shift.log; then
	  echo "the scan shift simulation failed the swapped copy, as it should"
	else
	  echo "the scan shift simulation stopped without a verdict"
	  tail -5 $(SCAN_METAL_FIX_BAD)/shift.log
	  status=FAIL
	fi

	echo "final netlist with the scan enable of $$flop on scan_en"
	sed -E "/^ *SDFH[A-Za-z0-9_]+ $$flop \(/,/\);/s/\.SE\([A-Za-z0-9_]+\)/.SE(scan_en)/" $(METAL_FIX_FINAL)/final.v \
	  > $(SCAN_METAL_FIX_BAD)/enabled.v
	if cmp -s $(METAL_FIX_FINAL)/final.v $(SCAN_METAL_FIX_BAD)/enabled.v; then
	  echo "the scan enable of $$flop was not found"
	  status=FAIL
	else
	  trace_fails enabled "unscanned flop $$flop: SE is not tied low"
	fi

	# Give the first spare flop that the stepping left unused a load: the first spare inverter of its group
	probe=$$(awk 'FNR == NR { if (!/^#/) used[$$1] = 1; next } !/^#/ && $$1 ~ /^SDFH/ && !($$2 in used) { print $$2 }' \
	  $(METAL_FIX_SPARES_USED) $(METAL_FIX_START_SPARES) \
	  | while read -r name; do load=$${name%_sdfh*}_invx2_0; grep -q "^$$load " $(METAL_FIX_SPARES_USED) || { echo $$name $$load; break; }; done)
	read -r spare load <<< "$$probe"
	echo "final netlist with $$spare driving $$load"
	sed -E -e "s/( $$spare \()/\1.QN(unused_spare_probe), /" -e "/ $$load \(/s/\.A\([A-Za-z0-9_]+\)/.A(unused_spare_probe)/" \
	  $(METAL_FIX_FINAL)/final.v > $(SCAN_METAL_FIX_BAD)/loaded.v
	if [ -z "$$spare" ] || [ "$$(grep -c 'unused_spare_probe' $(SCAN_METAL_FIX_BAD)/loaded.v)" != 2 ]; then
	  echo "no unused spare flop and inverter were found to connect"
	  status=FAIL
	else
	  trace_fails loaded "scan flops on no chain, first $$spare"
	fi

	echo "$@: $$status"
	[ $$status = pass ]

# Four-state reset of the doubly patched RTL and of its synthesis, with the base's synthesized bank
# The RTL runs check the self-test's state and DIVERGED by name. The synthesis keeps DIVERGED's register under a name
# of its own, so the netlist runs read it from a file written here.
XPROP_METAL_FIX := $(XPROP_BUILD)/metal_fix
metal_fix_rtl = $$(ls $(METAL_FIX_SOURCES)/rtl/tl1_pkg.sv; ls $(METAL_FIX_SOURCES)/rtl/*.sv | grep -v '/tl1_pkg\.sv$$' | sort)

# Run the three reset cases for $(1), with defines $(2), include folder $(3) and sources $(4)
define xprop_metal_fix_runs
	for case in $(XPROP_CASES); do
	  name=$${case%%:*}
	  plusargs=$${case#*:}
	  echo "xprop of the $(1), $$name"
	  if $(call simulate,xprop_tb,$(2),$(3),$(CELL_MODELS) $(SRAM_MODELS) $(4) tests/xprop/xprop_tb.sv) $$plusargs 2>&1 \
	      | tee $(XPROP_METAL_FIX)/$(1).$$name.log && grep -q '^xprop: pass' $(XPROP_METAL_FIX)/$(1).$$name.log; then
	    echo "xprop of the $(1), $$name: pass"
	  else
	    echo "xprop of the $(1), $$name: FAIL"
	    failed=$$((failed + 1))
	  fi
	  runs=$$((runs + 1))
	done
endef

# Write the netlist's check of DIVERGED, from the one register of the synthesis that holds it
define xprop_metal_fix_state
register=$$(grep -oE '\\u_lockstep_compare\.diverged\S*' $(1) | sort -u)
if [ "$$(wc -w <<< "$$register")" != 1 ]; then
  echo "FAIL  inputs: $(1) holds $$(wc -w <<< "$$register") registers named u_lockstep_compare.diverged, not one"
  exit 1
fi
mkdir -p $(2)
{
  echo "// DIVERGED of revision metal_fix's synthesized top, generated by make (xprop-metal-fix) from $(1)"
  echo "task automatic check_netlist_state();"
  printf '  expect_state("u_lockstep_compare.diverged", $$isunknown(dut.%s .QN));\n' "$$register"
  echo "endtask"
} > $(2)/netlist_state.svh
endef

xprop-metal-fix: $(SCAN_BUILD)/kit_flavours.v tests/xprop/xprop_tb.sv
	@$(call require_inputs,$(METAL_FIX_SOURCES)/rtl/tl1_pkg.sv $(METAL_FIX_SOURCES)/rtl/tl1_lockstep_compare.sv \
	  $(BUILD)/tl1_bank/synth/netlist.v $(METAL_FIX_SYNTH))
	rm -rf $(XPROP_METAL_FIX)
	mkdir -p $(XPROP_METAL_FIX)
	if ! grep -q 'diverged <=' $(METAL_FIX_SOURCES)/rtl/tl1_lockstep_compare.sv; then
	  echo "FAIL  inputs: $(METAL_FIX_SOURCES) holds no DIVERGED register"
	  exit 1
	fi
	$(call xprop_metal_fix_state,$(METAL_FIX_SYNTH),$(XPROP_METAL_FIX))
	cat $(XPROP_METAL_FIX)/netlist_state.svh
	runs=0
	failed=0
	sources="$(metal_fix_rtl)"
	$(call xprop_metal_fix_runs,rtl,XPROP_STATE XPROP_SELFTEST XPROP_METAL_FIX,,$$sources)
	$(call xprop_metal_fix_runs,netlist,XPROP_NETLIST_STATE,$(XPROP_METAL_FIX),$(SCAN_BUILD)/kit_flavours.v \
	  $(BUILD)/tl1_bank/synth/netlist.v $(METAL_FIX_SYNTH))
	echo "$@: $$([ $$failed = 0 ] && echo pass || echo FAIL), $$failed of $$runs runs failed"
	[ $$failed = 0 ]

# Show the check failing on DIVERGED without its reset: the RTL with the reset assignment deleted, and the synthesis
# with the register's data input taken from its own output, so that it keeps its unknown start
XPROP_METAL_FIX_BAD := $(XPROP_BUILD)/bad_metal_fix
xprop-bad-metal-fix: $(SCAN_BUILD)/kit_flavours.v tests/xprop/xprop_tb.sv
	@$(call require_inputs,$(METAL_FIX_SOURCES)/rtl/tl1_lockstep_compare.sv $(BUILD)/tl1_bank/synth/netlist.v $(METAL_FIX_SYNTH))
	rm -rf $(XPROP_METAL_FIX_BAD)
	mkdir -p $(XPROP_METAL_FIX_BAD)/rtl
	cp $(METAL_FIX_SOURCES)/rtl/*.sv $(XPROP_METAL_FIX_BAD)/rtl/
	status=pass

	# Require a run to fail and to name DIVERGED as unknown
	run_fails() {
	  local name=$$1
	  shift
	  if "$$@" > $(XPROP_METAL_FIX_BAD)/$$name.log 2>&1; then
	    echo "xprop passed the $$name copy"
	    status=FAIL
	  elif grep -m 3 'xprop: u_lockstep_compare.diverged is unknown' $(XPROP_METAL_FIX_BAD)/$$name.log; then
	    echo "xprop failed the $$name copy on DIVERGED, as it should"
	  else
	    echo "xprop failed the $$name copy without naming DIVERGED"
	    tail -5 $(XPROP_METAL_FIX_BAD)/$$name.log
	    status=FAIL
	  fi
	}

	echo "RTL without the reset of DIVERGED"
	sed -i '0,/^      diverged <= 1'"'"'b0;$$/{//d}' $(XPROP_METAL_FIX_BAD)/rtl/tl1_lockstep_compare.sv
	if cmp -s $(METAL_FIX_SOURCES)/rtl/tl1_lockstep_compare.sv $(XPROP_METAL_FIX_BAD)/rtl/tl1_lockstep_compare.sv; then
	  echo "the reset of DIVERGED was not found in $(METAL_FIX_SOURCES)/rtl/tl1_lockstep_compare.sv"
	  status=FAIL
	else
	  diff $(METAL_FIX_SOURCES)/rtl/tl1_lockstep_compare.sv $(XPROP_METAL_FIX_BAD)/rtl/tl1_lockstep_compare.sv || true
	  sources="$$(ls $(XPROP_METAL_FIX_BAD)/rtl/tl1_pkg.sv; ls $(XPROP_METAL_FIX_BAD)/rtl/*.sv | grep -v '/tl1_pkg\.sv$$' | sort)"
	  run_fails rtl $(call simulate,xprop_tb,XPROP_STATE XPROP_SELFTEST XPROP_METAL_FIX,,$(CELL_MODELS) $(SRAM_MODELS) \
	    $$sources tests/xprop/xprop_tb.sv)
	fi

	echo "synthesis with DIVERGED's register fed from its own output"
	export register=$$(grep -oE '\\u_lockstep_compare\.diverged\S*' $(METAL_FIX_SYNTH) | sort -u)
	export output=$$(awk 'index($$0, ENVIRON["register"] " ") { inside = 1 }
	  inside && match($$0, /\.QN\([^)]*\)/) { print substr($$0, RSTART + 4, RLENGTH - 5); exit }
	  inside && /\);/ { inside = 0 }' $(METAL_FIX_SYNTH))
	if ! awk 'index($$0, ENVIRON["register"] " ") { inside = 1 }
	    inside && /\.D\(/ && !done { sub(/\.D\([^)]*\)/, ".D(" ENVIRON["output"] ")"); done = 1 }
	    { print }
	    inside && /\);/ { inside = 0 }
	    END { exit !done }' $(METAL_FIX_SYNTH) > $(XPROP_METAL_FIX_BAD)/netlist.v || [ -z "$$output" ]; then
	  echo "the output or data input of $$register was not found in $(METAL_FIX_SYNTH)"
	  status=FAIL
	fi
	diff $(METAL_FIX_SYNTH) $(XPROP_METAL_FIX_BAD)/netlist.v || true
	$(call xprop_metal_fix_state,$(METAL_FIX_SYNTH),$(XPROP_METAL_FIX_BAD))
	run_fails netlist $(call simulate,xprop_tb,XPROP_NETLIST_STATE,$(XPROP_METAL_FIX_BAD),$(CELL_MODELS) $(SRAM_MODELS) \
	  $(SCAN_BUILD)/kit_flavours.v $(BUILD)/tl1_bank/synth/netlist.v $(XPROP_METAL_FIX_BAD)/netlist.v tests/xprop/xprop_tb.sv)

	echo "$@: $$status"
	[ $$status = pass ]

# Lockstep fault injection on the doubly patched RTL and testbench, with the compare on and forced off
FAULT_METAL_FIX_MODELS = $(SRAM_MODELS) $(addprefix -v ,$(CELL_MODELS)) $(addprefix $(METAL_FIX_SOURCES)/tb/,tl1_ref_pkg.sv \
  tl1_axi_l2.sv tl1_ring_driver.sv) tests/fault_inject_tb.sv
fault-inject-metal-fix fault-inject-bad-metal-fix:
	@$(call require_inputs,$(METAL_FIX_SOURCES)/rtl/tl1_top.sv $(METAL_FIX_SOURCES)/rtl/tl1_lockstep_compare.sv \
	  $(METAL_FIX_SOURCES)/tb/tl1_ring_driver.sv)
	mkdir -p $(FAULT_BUILD)
	sources="$(metal_fix_rtl)"
	if [ $@ = fault-inject-metal-fix ]; then
	  echo "lockstep fault injection on revision metal_fix"
	  if $(call simulate,fault_inject_tb,,,$$sources $(FAULT_METAL_FIX_MODELS)) > $(FAULT_BUILD)/metal_fix.log 2>&1 \
	      && grep -q '^BENCH PASS' $(FAULT_BUILD)/metal_fix.log; then
	    echo "$@: pass"
	  else
	    grep -E 'BENCH FAIL|Error' $(FAULT_BUILD)/metal_fix.log | head -5
	    echo "$@: FAIL"
	    exit 1
	  fi
	else
	  echo "lockstep fault injection on revision metal_fix with the compare forced off"
	  if $(call simulate,fault_inject_tb,,,$$sources $(FAULT_METAL_FIX_MODELS) +compare_off) > $(FAULT_BUILD)/metal_fix_bad.log 2>&1; then
	    echo "the fault injection passed revision metal_fix with the compare off"
	    echo "$@: FAIL"
	    exit 1
	  fi
	  if ! grep -m 3 'BENCH FAIL' $(FAULT_BUILD)/metal_fix_bad.log; then
	    echo "the fault injection stopped without a bench verdict, see $(FAULT_BUILD)/metal_fix_bad.log"
	    echo "$@: FAIL"
	    exit 1
	  fi
	  echo "$@: pass, the test failed with the compare off, as it should"
	fi

