# Own checks of revision metal_fix

# Revision metal_fix is a metal-only stepping of the self-test revision's final top, with the 1.05 GHz grade's bank.
# Its checks read the revision's final layout, its sign-off run and its doubly patched sources. None of them is a make
# prerequisite, so that no check starts the layout or a sign-off run, and a missing input fails the check that reads it.
METAL_FIX_FINAL ?= $(BUILD)/tl1_top_metal_fix/final
METAL_FIX_VIEWS ?= $(BUILD)/tl1_top_metal_fix/views
METAL_FIX_SPARES_USED ?= $(BUILD)/tl1_top_metal_fix/map/spares_used.txt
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
  fault-inject-bad-metal-fix check-vt-metal-fix check-vt-bad-metal-fix check-ir-share-metal-fix check-ir-share-bad-metal-fix \
  tl1_top-metal-fix-signoff frozen-figures-metal-fix frozen-figures-bad-metal-fix drc-windows-metal-fix \
  drc-windows-bad-metal-fix handoff-tl1_top-metal-fix mask-layers-bad-metal-fix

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

# Lockstep fault injection on the doubly patched RTL and testbench, with the compare on and forced off, by the rule of
# tests/tests.mk
fault-inject-metal-fix fault-inject-bad-metal-fix: fault_revision = revision metal_fix
fault-inject-metal-fix fault-inject-bad-metal-fix: fault_source = $(METAL_FIX_SOURCES)
fault-inject-metal-fix fault-inject-bad-metal-fix: fault_log = metal_fix

# Flat timing and the port clock, from the revision's own sign-off run with the grade bank's
# Port budgets count from the mean clock arrival over the flat design's registers, so the revision's own flat session
# sets the offset of every budget. The self-test revision's figures are not reused.
FLAT_METAL_FIX_BANK_OUT ?= $(BUILD)/signoff/tl1_bank_1050
FLAT_METAL_FIX_TOP_OUT ?= $(METAL_FIX_SIGNOFF)
FLAT_METAL_FIX_BANK_VIEWS ?= $(BUILD)/tl1_bank_1050/views
FLAT_METAL_FIX_PERIOD ?= $(call revision_period,tl1_top_metal_fix)
FLAT_METAL_FIX_TARGETS := flat-timing-metal-fix flat-timing-bad-metal-fix flat-summary-metal-fix port-clock-metal-fix \
  port-clock-bad-metal-fix
.PHONY: $(FLAT_METAL_FIX_TARGETS)
$(FLAT_METAL_FIX_TARGETS): flat_revision = metal_fix
$(FLAT_METAL_FIX_TARGETS): flat_suffix = -metal-fix
$(FLAT_METAL_FIX_TARGETS): flat_build = $(BUILD)/flat_metal_fix
$(FLAT_METAL_FIX_TARGETS): flat_period = $(FLAT_METAL_FIX_PERIOD)
$(FLAT_METAL_FIX_TARGETS): flat_bank_out = $(FLAT_METAL_FIX_BANK_OUT)
$(FLAT_METAL_FIX_TARGETS): flat_top_out = $(FLAT_METAL_FIX_TOP_OUT)
$(FLAT_METAL_FIX_TARGETS): flat_bank_views = $(FLAT_METAL_FIX_BANK_VIEWS)
$(FLAT_METAL_FIX_TARGETS): flat_bank_out_name = FLAT_METAL_FIX_BANK_OUT
$(FLAT_METAL_FIX_TARGETS): flat_top_out_name = FLAT_METAL_FIX_TOP_OUT
$(FLAT_METAL_FIX_TARGETS): flat_period_target = flat-timing-metal-fix
$(FLAT_METAL_FIX_TARGETS): flat_period_name = FLAT_METAL_FIX_PERIOD

# The timing, summary and bad-input rules are scripts/flat.mk's, which list these targets too.

# Measure the clock at the port registers at both corners
port-clock-metal-fix:
	@$(call flat_check_inputs,$(flat_inputs))
	$(port_clock_session)
	failed=0
	for corner in SS FF; do
	  port_clock_session $$corner $(flat_build)
	  if [ "$$(cat $(flat_build)/port_clock_$$corner.status)" != 0 ]; then
	    failed=$$((failed + 1))
	  fi
	done
	if [ $$failed -gt 0 ]; then
	  echo "$@: $$failed of 2 corners failed"
	  exit 1
	fi
	echo "$@: both corners passed"

# Hold the revision's top, beside the grade's bank, to the SLVT cap and to its share of the static IR drop
check-vt-metal-fix:
	@mkdir -p $(TARGETS_BUILD)
	echo "Vt check of revision metal_fix, $(METAL_FIX_BANK_FINAL) and $(METAL_FIX_FINAL)"
	start=$$(date +%s)
	BANK_FINAL=$(METAL_FIX_BANK_FINAL) TOP_FINAL=$(METAL_FIX_FINAL) python3 scripts/check_vt.py \
	  | tee $(TARGETS_BUILD)/check_vt_metal_fix.log
	echo "Vt check took $$(( $$(date +%s) - start )) s"

check-ir-share-metal-fix:
	@mkdir -p $(TARGETS_BUILD)
	echo "IR share check of revision metal_fix, $(METAL_FIX_BANK_IR) and $(METAL_FIX_SIGNOFF)/ir"
	start=$$(date +%s)
	BANK_IR=$(METAL_FIX_BANK_IR) TOP_IR=$(METAL_FIX_SIGNOFF)/ir TOP_FINAL=$(METAL_FIX_FINAL) python3 scripts/check_ir_share.py \
	  | tee $(TARGETS_BUILD)/check_ir_share_metal_fix.log
	echo "IR share check took $$(( $$(date +%s) - start )) s"

# Show the Vt check failing on the revision's top with every cell turned SLVT
check-vt-bad-metal-fix:
	@folder=$(TARGETS_BUILD)/bad/vt_metal_fix
	rm -rf $$folder
	mkdir -p $$folder/tl1_top
	sed -E 's/^( *[A-Za-z0-9]+)_ASAP7_75t_(R|L) /\1_ASAP7_75t_SL /' $(METAL_FIX_FINAL)/final.v > $$folder/tl1_top/final.v
	echo "Vt check with every cell of $(METAL_FIX_FINAL)/final.v turned SLVT"
	if BANK_FINAL=$(METAL_FIX_BANK_FINAL) TOP_FINAL=$$folder/tl1_top python3 scripts/check_vt.py > $$folder/check_vt.log 2>&1; then
	  echo "the Vt check passed an all-SLVT top"
	  exit 1
	fi
	grep '^FAIL' $$folder/check_vt.log
	if ! grep -q '^FAIL  tl1_top/slvt_share:' $$folder/check_vt.log; then
	  echo "the Vt check did not fail tl1_top/slvt_share on an all-SLVT top"
	  exit 1
	fi
	echo "the Vt check failed the all-SLVT top, as it should"

# Show the IR share check failing on a bank VDD node lowered to 7.5 mV of drop and the top's VSS node of u_bank0 raised
# to 17 mV, as for the self-test revision
check-ir-share-bad-metal-fix:
	@folder=$(TARGETS_BUILD)/bad/ir_metal_fix
	rm -rf $$folder
	mkdir -p $$folder/tl1_bank $$folder/tl1_top
	echo "IR share check with deeper drops in $(METAL_FIX_BANK_IR) and $(METAL_FIX_SIGNOFF)/ir"
	awk -F, -v OFS=, 'NR == 2 { $$6 = "0.692500" } { print }' $(METAL_FIX_BANK_IR)/VDD.voltage.csv > $$folder/tl1_bank/VDD.voltage.csv
	awk -F, -v OFS=, '$$1 == "u_bank0" { $$6 = "0.017000" } { print }' $(METAL_FIX_SIGNOFF)/ir/VSS.voltage.csv \
	  > $$folder/tl1_top/VSS.voltage.csv
	ln -s $(abspath $(METAL_FIX_BANK_IR))/VSS.voltage.csv $$folder/tl1_bank/VSS.voltage.csv
	ln -s $(abspath $(METAL_FIX_SIGNOFF))/ir/VDD.voltage.csv $$folder/tl1_top/VDD.voltage.csv
	if BANK_IR=$$folder/tl1_bank TOP_IR=$$folder/tl1_top TOP_FINAL=$(METAL_FIX_FINAL) \
	    python3 scripts/check_ir_share.py > $$folder/check_ir_share.log 2>&1; then
	  echo "the IR share check passed the deeper drops"
	  exit 1
	fi
	grep '^FAIL' $$folder/check_ir_share.log
	for item in tl1_bank/VDD tl1_top/VSS combined/u_bank0/VSS; do
	  if ! grep -q "^FAIL  $$item:" $$folder/check_ir_share.log; then
	    echo "the IR share check did not fail $$item on the deeper drops"
	    exit 1
	  fi
	done
	echo "the IR share check failed the deeper drops, as it should"

# Whole sign-off of the revision, with a seed of its own for the deck's windows
METAL_FIX_SEED := 4
tl1_top-metal-fix-signoff: $(call stamp,tl1_top_metal_fix,synth) $(call stamp,tl1_top_metal_fix,gds)
	signoff run signoff/tl1_top_metal_fix.toml --out $(METAL_FIX_SIGNOFF) --seed $(METAL_FIX_SEED) \
	  -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)

# Report the frozen check's figures from the whole run, and fail if one is missing
# The stepping may change only wires, vias and the connections of spare cells, so cells added, removed, resized and
# moved should read 0 against the self-test revision's final layout. The figures are printed, not judged here.
METAL_FIX_FROZEN_FIGURES := cells_added cells_removed cells_resized cells_moved nets_rerouted
frozen-figures-metal-fix:
	@mkdir -p $(METAL_FIX_CHECKS)
	python3 scripts/signoff_figures.py --report $(METAL_FIX_SIGNOFF)/report.json --check frozen \
	  --figures $(METAL_FIX_FROZEN_FIGURES) | tee $(METAL_FIX_CHECKS)/frozen_figures.log

# Show the report failing on a copy of report.json without nets_rerouted
frozen-figures-bad-metal-fix:
	@folder=$(METAL_FIX_CHECKS)/bad_frozen
	rm -rf $$folder
	mkdir -p $$folder
	python3 -c 'import json, sys; report = json.load(open(sys.argv[1])); del report["checks"]["frozen"]["figures"]["nets_rerouted"]; json.dump(report, open(sys.argv[2], "w"))' \
	  $(METAL_FIX_SIGNOFF)/report.json $$folder/report.json
	echo "frozen figures of a report without nets_rerouted"
	if python3 scripts/signoff_figures.py --report $$folder/report.json --check frozen --figures $(METAL_FIX_FROZEN_FIGURES) \
	    > $$folder/frozen_figures.log 2>&1; then
	  echo "the report passed without nets_rerouted"
	  exit 1
	fi
	if ! grep '^FAIL  frozen/nets_rerouted: no value' $$folder/frozen_figures.log; then
	  echo "the report failed, but not on nets_rerouted"
	  tail -5 $$folder/frozen_figures.log
	  exit 1
	fi
	echo "$@: pass, the report failed without nets_rerouted, as it should"

# List the nets whose connections or wires differ between the self-test revision's final DEF and the revision's, and
# stop when there is none
define metal_fix_changed_nets
mkdir -p $(METAL_FIX_CHECKS)
python3 scripts/def_changed_nets.py --before $(METAL_FIX_START_FINAL)/final.def --after $(METAL_FIX_FINAL)/final.def \
  --out $(METAL_FIX_CHECKS)/changed_nets.txt
endef

# Count the changed nets, those whose connections or wires differ from the self-test revision's final DEF, that have
# wires in the DRC windows which the revision's sign-off run drew, with the DRC result
# The deck checks a sample of 10 um windows in each run, so a changed net outside every drawn window was not checked
# by it. A report, not a check: a run without its window cuts or a net that the final DEF does not route fails it.
drc-windows-metal-fix:
	@$(call require_inputs,$(METAL_FIX_FINAL)/final.def $(METAL_FIX_START_FINAL)/final.def)
	$(metal_fix_changed_nets)
	python3 scripts/signoff_figures.py --report $(METAL_FIX_SIGNOFF)/report.json --check drc \
	  --figures drc_violations | tee $(METAL_FIX_CHECKS)/drc.log
	echo "nets whose connections or wires differ from the self-test revision's, in the windows of $(METAL_FIX_SIGNOFF)"
	$(PYTHON_EXE) scripts/drc_windows.py --def $(METAL_FIX_FINAL)/final.def --nets $(METAL_FIX_CHECKS)/changed_nets.txt \
	  $(METAL_FIX_SIGNOFF) | tee $(METAL_FIX_CHECKS)/drc_windows.log

# Show the count failing on a changed net that the final DEF does not hold
drc-windows-bad-metal-fix:
	@$(call require_inputs,$(METAL_FIX_FINAL)/final.def $(METAL_FIX_START_FINAL)/final.def)
	$(metal_fix_changed_nets)
	folder=$(METAL_FIX_CHECKS)/bad_drc_windows
	rm -rf $$folder
	mkdir -p $$folder
	{ cat $(METAL_FIX_CHECKS)/changed_nets.txt; echo no_such_net_of_metal_fix; } > $$folder/changed_nets.txt
	echo "DRC windows with a changed net that is not in $(METAL_FIX_FINAL)/final.def"
	if $(PYTHON_EXE) scripts/drc_windows.py --def $(METAL_FIX_FINAL)/final.def --nets $$folder/changed_nets.txt $(METAL_FIX_SIGNOFF) \
	    > $$folder/drc_windows.log 2>&1; then
	  echo "the count passed a net that is not in the DEF"
	  exit 1
	fi
	if ! grep '^FAIL  .*1 nets are not in the NETS section' $$folder/drc_windows.log; then
	  echo "the count failed, but not on the missing net"
	  tail -5 $$folder/drc_windows.log
	  exit 1
	fi
	echo "$@: pass, the count failed on the missing net, as it should"

# Hand-off of the revision: its GDS, views, netlist, parasitics and constraints, the spare cells used and left, and the
# mask layers that differ from the self-test revision's GDS
# The layer comparison fails when a layer below the first metal differs, since the stepping may change metal alone.
METAL_FIX_TECHNOLOGY := $(PLATFORM_DIR)/KLayout/asap7.lyt
METAL_FIX_HANDOFF_INPUTS ?= $(call stamp,tl1_top_metal_fix,gds) $(call stamp,tl1_top_metal_fix,views) \
  $(foreach mode,$(MODES),$(BUILD)/tl1_top_metal_fix/sdc/tl1_top.$(mode).sdc)
METAL_FIX_HANDOFF_FILES = $(METAL_FIX_FINAL)/final.gds $(METAL_FIX_FINAL)/final.v $(METAL_FIX_FINAL)/tl1_top.sdc \
  $(foreach code,$(CORNER_CODES),$(METAL_FIX_FINAL)/tl1_top_$(code).spef $(METAL_FIX_VIEWS)/tl1_top_$(code).lib) \
  $(METAL_FIX_VIEWS)/tl1_top.lef $(foreach mode,$(MODES),$(BUILD)/tl1_top_metal_fix/sdc/tl1_top.$(mode).sdc) \
  $(METAL_FIX_SPARES_USED) $(METAL_FIX_START_SPARES) $(METAL_FIX_START_FINAL)/final.gds

handoff-tl1_top-metal-fix: $(METAL_FIX_HANDOFF_INPUTS)
	@$(call require_inputs,$(METAL_FIX_HANDOFF_FILES))
	folder=$(HANDOFF)/tl1_top_metal_fix
	rm -rf $$folder
	mkdir -p $$folder/eco/selftest $$folder/eco/metal_fix
	cp $(METAL_FIX_FINAL)/final.gds $$folder/tl1_top.gds
	cp $(METAL_FIX_VIEWS)/tl1_top.lef $(foreach code,$(CORNER_CODES),$(METAL_FIX_VIEWS)/tl1_top_$(code).lib) $$folder/
	cp $(METAL_FIX_FINAL)/final.v $$folder/tl1_top.v
	cp $(foreach code,$(CORNER_CODES),$(METAL_FIX_FINAL)/tl1_top_$(code).spef) $$folder/
	cp $(foreach mode,$(MODES),$(BUILD)/tl1_top_metal_fix/sdc/tl1_top.$(mode).sdc) $$folder/
	cp $(METAL_FIX_FINAL)/tl1_top.sdc $$folder/tl1_top.func.written.sdc
	cp eco/tl1_top_selftest/*.patch $$folder/eco/selftest/
	cp $(wildcard eco/tl1_top_metal_fix/*.patch) $(addprefix eco/tl1_top_metal_fix/,$(addsuffix .tcl,$(METAL_FIX_STAGES) base_layers)) \
	  $$folder/eco/metal_fix/

	echo "spare cells used and left"
	python3 scripts/spare_lists.py --spares $(METAL_FIX_START_SPARES) --used $(METAL_FIX_SPARES_USED) \
	  --used-output $$folder/tl1_top.spares_used.txt --left-output $$folder/tl1_top.spares_left.txt

	echo "mask layers against $(METAL_FIX_START_FINAL)/final.gds"
	$(PYTHON_EXE) scripts/gds_layers.py --before $(METAL_FIX_START_FINAL)/final.gds --after $(METAL_FIX_FINAL)/final.gds \
	  --technology $(METAL_FIX_TECHNOLOGY) --threads $(THREADS) --output $$folder/tl1_top.mask_layers.txt
	python3 scripts/handoff_manifest.py --level tl1_top --revision metal_fix --clock "1.05 GHz with the self-test, metal_fix" \
	  --report $(METAL_FIX_SIGNOFF)/report.json $$folder
handoff: handoff-tl1_top-metal-fix

# Show the layer comparison failing on a GDS cut short, and on a base layer that differs: the revision's GDS against a
# copy of itself with one box added on the gate layer, which must be the one mask to order
mask-layers-bad-metal-fix:
	@$(call require_inputs,$(METAL_FIX_FINAL)/final.gds)
	folder=$(METAL_FIX_CHECKS)/bad_mask_layers
	rm -rf $$folder
	mkdir -p $$folder
	echo "GDS of revision metal_fix cut short"
	head -c 1000000 $(METAL_FIX_FINAL)/final.gds > $$folder/cut.gds
	if $(PYTHON_EXE) scripts/gds_layers.py --before $(METAL_FIX_FINAL)/final.gds --after $$folder/cut.gds \
	    --technology $(METAL_FIX_TECHNOLOGY) --threads $(THREADS) --output $$folder/cut.txt > $$folder/cut.log 2>&1; then
	  echo "the layer comparison passed a GDS cut short"
	  exit 1
	fi
	grep '^FAIL' $$folder/cut.log

	echo "GDS of revision metal_fix with one box added on layer 7/0"
	$(PYTHON_EXE) -c 'import sys, klayout.db as db
	layout = db.Layout()
	layout.read(sys.argv[1])
	top = layout.top_cell()
	top.shapes(layout.layer(7, 0)).insert(db.DBox(1.0, 1.0, 1.5, 1.5))
	layout.write(sys.argv[2])' $(METAL_FIX_FINAL)/final.gds $$folder/added.gds
	if $(PYTHON_EXE) scripts/gds_layers.py --before $(METAL_FIX_FINAL)/final.gds --after $$folder/added.gds \
	    --technology $(METAL_FIX_TECHNOLOGY) --threads $(THREADS) --output $$folder/mask_layers.txt > $$folder/mask_layers.log 2>&1; then
	  echo "the layer comparison passed a GDS with a box added on layer 7/0"
	  exit 1
	fi
	cat $$folder/mask_layers.log
	listed=$$(sed -n '/^# Masks to order/,$$p' $$folder/mask_layers.txt | grep -v '^#')
	if [ "$$listed" != "7/0 GATE base 1 polygons of XOR" ]; then
	  echo "the masks to order are not layer 7/0 alone: $$listed"
	  exit 1
	fi
	echo "$@: pass, the comparison listed layer 7/0 alone and failed, as it should"
