# Scan shift and reset simulations

include tools/sim.mk

.PHONY: scan-sim scan-sim-bad xprop xprop-bad scan-sim-tl1_bank scan-sim-tl1_top scan-sim-selftest scan-sim-bad-selftest \
  xprop-selftest xprop-bad-selftest

SCAN_BUILD := $(BUILD)/scan
XPROP_BUILD := $(BUILD)/xprop
CELL_MODELS = $(sort $(wildcard $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_*.v))
SRAM_MODELS := $(sort $(wildcard models/*.v))
TEST_RTL := $(wildcard rtl/tl1_pkg.sv) $(filter-out %/tl1_pkg.sv,$(sort $(wildcard rtl/*.sv)))

# Chains of each level by clock, and the blocks whose chains a level strings through
scan_chains_tl1_bank := core_clk=0-4
scan_chains_tl1_top := core_clk=0-22 ring_clk=23
scan_blocks_tl1_bank :=
scan_blocks_tl1_top := --block tl1_bank $(SCAN_BUILD)/tl1_bank.v core_clk=0-4
scan_netlists_tl1_bank := $(SCAN_BUILD)/tl1_bank.v
scan_netlists_tl1_top := $(SCAN_BUILD)/tl1_bank.v $(SCAN_BUILD)/tl1_top.v
scan_defines_tl1_top := SCAN_TOP

# LVT and SLVT models over the kit's RVT ones
$(SCAN_BUILD)/kit_flavours.v: scripts/kit_flavours.py scripts/netlist.py
	@mkdir -p $(SCAN_BUILD)
	if [ -z "$(CELL_MODELS)" ]; then
	  echo "no cell models in $(FLOW_HOME)/platforms/asap7/verilog/stdcell"
	  exit 1
	fi
	python3 scripts/kit_flavours.py --models $(CELL_MODELS) --output $@

# Trace a level's chains, then shift a pattern through all of them at once
define scan_level_rules
$(SCAN_BUILD)/$(1)/chains.svh: $(scan_netlists_$(1)) scripts/scan_chains.py scripts/netlist.py
	@mkdir -p $(SCAN_BUILD)/$(1)
	echo "scan trace of $(1)"
	python3 scripts/scan_chains.py --netlist $(SCAN_BUILD)/$(1).v --top $(1) --chains $(scan_chains_$(1)) \
	  $(scan_blocks_$(1)) --models $(CELL_MODELS) $(SRAM_MODELS) --json $(SCAN_BUILD)/$(1)/chains.json --header $$@ \
	  2>&1 | tee $(SCAN_BUILD)/$(1)/trace.log

scan-sim-$(1): $(SCAN_BUILD)/$(1)/chains.svh $(SCAN_BUILD)/kit_flavours.v tests/scan/scan_shift_tb.sv
	@start=$$$$(date +%s)
	echo "scan shift simulation of $(1)"
	if $(call simulate,scan_shift_tb,$(scan_defines_$(1)),$(SCAN_BUILD)/$(1),$(CELL_MODELS) $(SCAN_BUILD)/kit_flavours.v \
	    $(SRAM_MODELS) $(scan_netlists_$(1)) tests/scan/scan_shift_tb.sv) 2>&1 | tee $(SCAN_BUILD)/$(1)/shift.log \
	    && grep -q '^scan shift: pass' $(SCAN_BUILD)/$(1)/shift.log; then
	  echo "scan shift of $(1) passed in $$$$(( $$$$(date +%s) - start )) s"
	else
	  echo "scan shift of $(1): FAIL"
	  exit 1
	fi
endef
$(foreach level,tl1_bank tl1_top,$(eval $(call scan_level_rules,$(level))))

# Run both levels and give one verdict
# The top runs with the banks' own placed netlists, so its bank chains are shifted through the top's pins.
scan-sim:
	@status=pass
	for level in tl1_bank tl1_top; do
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) scan-sim-$$level || status=FAIL
	done
	echo "scan-sim: $$status"
	[ $$status = pass ]

# Self-test revision of the top: its final netlist with the grade bank's final netlist inside
# The spare cells that still drive nothing stay off the chains, and every other flop, the new ones too, must be on one.
SCAN_SELFTEST_TOP ?= $(BUILD)/tl1_top_selftest/final/final.v
SCAN_SELFTEST_BANK ?= $(BUILD)/tl1_bank_1050/final/final.v
SCAN_SPARES := spare_*
SCAN_SELFTEST := $(SCAN_BUILD)/selftest
scan_selftest_trace = python3 scripts/scan_chains.py --netlist $(1) --top tl1_top --chains $(scan_chains_tl1_top) \
  --block tl1_bank $(SCAN_SELFTEST_BANK) core_clk=0-4 --spares '$(SCAN_SPARES)' --models $(CELL_MODELS) $(SRAM_MODELS)

# Stop when a netlist of the revision is missing
# The netlists are not make prerequisites, so that no check starts the revision's flow.
define require_inputs
missing=0
for file in $(1); do
  if [ ! -s $$file ]; then
    echo "FAIL  inputs: $$file is missing or empty"
    missing=$$((missing + 1))
  fi
done
if [ $$missing -gt 0 ]; then
  echo "$@: FAIL, $$missing inputs missing"
  exit 1
fi
endef

scan-sim-selftest: $(SCAN_BUILD)/kit_flavours.v tests/scan/scan_shift_tb.sv
	@$(call require_inputs,$(SCAN_SELFTEST_TOP) $(SCAN_SELFTEST_BANK))
	start=$$(date +%s)
	rm -rf $(SCAN_SELFTEST)
	mkdir -p $(SCAN_SELFTEST)
	echo "scan trace of the self-test revision, $(SCAN_SELFTEST_TOP) with $(SCAN_SELFTEST_BANK)"
	$(call scan_selftest_trace,$(SCAN_SELFTEST_TOP)) --json $(SCAN_SELFTEST)/chains.json \
	  --header $(SCAN_SELFTEST)/chains.svh 2>&1 | tee $(SCAN_SELFTEST)/trace.log
	echo "scan shift simulation of the self-test revision"
	if $(call simulate,scan_shift_tb,SCAN_TOP,$(SCAN_SELFTEST),$(CELL_MODELS) $(SCAN_BUILD)/kit_flavours.v $(SRAM_MODELS) \
	    $(SCAN_SELFTEST_BANK) $(SCAN_SELFTEST_TOP) tests/scan/scan_shift_tb.sv) 2>&1 | tee $(SCAN_SELFTEST)/shift.log \
	    && grep -q '^scan shift: pass' $(SCAN_SELFTEST)/shift.log; then
	  echo "scan shift of the self-test revision passed in $$(( $$(date +%s) - start )) s"
	else
	  echo "scan shift of the self-test revision: FAIL"
	  exit 1
	fi

# Show that both checks fail on a netlist with the scan inputs of two flops swapped: two flops of the bank in chains 1
# and 3, and in the self-test revision two top flops in chains 21 and 23, one on each clock
# The simulation of the bad copy expects the chains traced in the good netlist.
scan-sim-bad: scan_bad_name = bank netlist
scan-sim-bad: scan_bad_folder = $(SCAN_BUILD)/bad
scan-sim-bad: scan_bad_good = $(SCAN_BUILD)/tl1_bank.v
scan-sim-bad: scan_bad_chains = $(SCAN_BUILD)/tl1_bank
scan-sim-bad: scan_bad_swap = 1 3
scan-sim-bad: scan_bad_defines =
scan-sim-bad: scan_bad_blocks =
scan-sim-bad: scan_bad_trace = python3 scripts/scan_chains.py --netlist $(SCAN_BUILD)/bad/bad.v --top tl1_bank \
  --chains $(scan_chains_tl1_bank) --models $(CELL_MODELS) $(SRAM_MODELS)
scan-sim-bad-selftest: scan_bad_name = self-test revision's netlist
scan-sim-bad-selftest: scan_bad_folder = $(SCAN_BUILD)/bad_selftest
scan-sim-bad-selftest: scan_bad_good = $(SCAN_SELFTEST_TOP)
scan-sim-bad-selftest: scan_bad_chains = $(SCAN_SELFTEST)
scan-sim-bad-selftest: scan_bad_swap = 21 23
scan-sim-bad-selftest: scan_bad_defines = SCAN_TOP
scan-sim-bad-selftest: scan_bad_blocks = $(SCAN_SELFTEST_BANK)
scan-sim-bad-selftest: scan_bad_trace = $(call scan_selftest_trace,$(SCAN_BUILD)/bad_selftest/bad.v)
scan-sim-bad: $(SCAN_BUILD)/tl1_bank/chains.svh
scan-sim-bad scan-sim-bad-selftest: $(SCAN_BUILD)/kit_flavours.v tests/scan/scan_shift_tb.sv
	@$(call require_inputs,$(scan_bad_good) $(scan_bad_chains)/chains.json $(scan_bad_chains)/chains.svh)
	rm -rf $(scan_bad_folder)
	mkdir -p $(scan_bad_folder)
	echo "$(scan_bad_name) with two scan inputs swapped"
	python3 scripts/swap_scan_inputs.py --netlist $(scan_bad_good) --chains $(scan_bad_chains)/chains.json \
	  --swap $(scan_bad_swap) --output $(scan_bad_folder)/bad.v
	cp $(scan_bad_chains)/chains.svh $(scan_bad_folder)/chains.svh
	status=pass

	echo "scan trace of the bad netlist"
	if $(scan_bad_trace) --json $(scan_bad_folder)/trace.json --header $(scan_bad_folder)/trace.svh \
	    > $(scan_bad_folder)/trace.log 2>&1; then
	  echo "the scan trace passed the bad netlist"
	  status=FAIL
	elif grep '^FAIL' $(scan_bad_folder)/trace.log; then
	  echo "the scan trace failed the bad netlist, as it should"
	else
	  echo "the scan trace stopped without a verdict"
	  tail -5 $(scan_bad_folder)/trace.log
	  status=FAIL
	fi

	echo "scan shift simulation of the bad netlist"
	if $(call simulate,scan_shift_tb,$(scan_bad_defines),$(scan_bad_folder),$(CELL_MODELS) $(SCAN_BUILD)/kit_flavours.v \
	    $(SRAM_MODELS) $(scan_bad_blocks) $(scan_bad_folder)/bad.v tests/scan/scan_shift_tb.sv) > $(scan_bad_folder)/shift.log 2>&1; then
	  echo "the scan shift simulation passed the bad netlist"
	  status=FAIL
	elif grep -q '^scan shift: chain .* FAIL$$' $(scan_bad_folder)/shift.log; then
	  grep '^scan shift: chain .* FAIL$$' $(scan_bad_folder)/shift.log
	  echo "the scan shift simulation failed the bad netlist, as it should"
	else
	  echo "the scan shift simulation stopped without a verdict"
	  tail -5 $(scan_bad_folder)/shift.log
	  status=FAIL
	fi
	$(if $(filter scan-sim-bad-selftest,$@),$(scan_spare_bad))
	echo "$@: $$status"
	[ $$status = pass ]

# Give the spare flop of the first group a load, the first spare inverter of the group, and require the trace to fail it
# as a scan flop on no chain
define scan_spare_bad

echo "scan trace of the revision's netlist with spare_00_sdfhx1_0 driving spare_00_invx2_0"
sed -E -e 's/( spare_00_sdfhx1_0 \()/\1.QN(spare_probe), /' \
  -e '/ spare_00_invx2_0 \(/s/\.A\([A-Za-z0-9_]+\)/.A(spare_probe)/' $(SCAN_SELFTEST_TOP) > $(scan_bad_folder)/spare.v
if [ $$(grep -c 'spare_probe' $(scan_bad_folder)/spare.v) != 2 ]; then
  echo "spare_00_sdfhx1_0 or spare_00_invx2_0 was not found in $(SCAN_SELFTEST_TOP)"
  status=FAIL
elif $(call scan_selftest_trace,$(scan_bad_folder)/spare.v) --json $(scan_bad_folder)/spare.json \
    --header $(scan_bad_folder)/spare.svh > $(scan_bad_folder)/spare.log 2>&1; then
  echo "the scan trace passed a used spare flop off the chains"
  status=FAIL
elif grep '^FAIL.*scan flops on no chain, first spare_00_sdfhx1_0' $(scan_bad_folder)/spare.log; then
  echo "the scan trace failed the used spare flop, as it should"
else
  echo "the scan trace did not name spare_00_sdfhx1_0 as off the chains"
  tail -5 $(scan_bad_folder)/spare.log
  status=FAIL
fi
endef

# Reset both domains from the unknown start and check the control outputs
# Each run takes one order of the reset releases and one phase of the ring clock: core first with an early first
# ring edge, core first with a late one, and ring first. $(1) names the run, $(2) gives its defines, $(3) its sources.
# The text is expanded once, by call.
XPROP_CASES := core_first: core_first_late_ring:+ring_late ring_first:+ring_first

define xprop_runs
	for case in $(XPROP_CASES); do
	  name=$${case%%:*}
	  plusargs=$${case#*:}
	  echo "xprop of the $(1), $$name"
	  if $(call simulate,xprop_tb,$(2),,$(CELL_MODELS) $(SRAM_MODELS) $(3) tests/xprop/xprop_tb.sv) $$plusargs 2>&1 \
	      | tee $(XPROP_BUILD)/$(1).$$name.log && grep -q '^xprop: pass' $(XPROP_BUILD)/$(1).$$name.log; then
	    echo "xprop of the $(1), $$name: pass"
	  else
	    echo "xprop of the $(1), $$name: FAIL"
	    status=FAIL
	    failed=$$((failed + 1))
	  fi
	  runs=$$((runs + 1))
	done
endef

# The RTL, and the synthesized netlists of both levels
XPROP_NETLISTS := $(BUILD)/tl1_bank/synth/netlist.v $(BUILD)/tl1_top/synth/netlist.v

xprop: $(SCAN_BUILD)/kit_flavours.v tests/xprop/xprop_tb.sv
	@mkdir -p $(XPROP_BUILD)
	status=pass
	runs=0
	failed=0
	$(call xprop_runs,rtl,XPROP_STATE,$(TEST_RTL))
	netlists=present
	if ! $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $(XPROP_NETLISTS); then
	  echo "xprop of the netlist: FAIL, no synthesized netlists"
	  netlists=missing
	  status=FAIL
	fi
	if [ $$netlists = present ]; then
	  $(call xprop_runs,netlist,,$(SCAN_BUILD)/kit_flavours.v $(XPROP_NETLISTS))
	fi
	echo "xprop: $$status, $$failed of $$runs runs failed"
	[ $$status = pass ]

# Self-test revision: the patched copy of the RTL, and the synthesized netlists of the base's bank, which the grade
# keeps, and of the patched top
# The copy is listed in the order of the RTL folder, the package first, when the recipe runs.
TEST_SELFTEST_SRC ?= $(BUILD)/tl1_top_selftest/src
XPROP_SELFTEST_SYNTH ?= $(BUILD)/tl1_top_selftest/synth/netlist.v
selftest_rtl = $$(ls $(TEST_SELFTEST_SRC)/rtl/tl1_pkg.sv; ls $(TEST_SELFTEST_SRC)/rtl/*.sv | grep -v '/tl1_pkg\.sv$$' | sort)

xprop-selftest: $(SCAN_BUILD)/kit_flavours.v tests/xprop/xprop_tb.sv
	@$(call require_inputs,$(TEST_SELFTEST_SRC)/rtl/tl1_pkg.sv $(TEST_SELFTEST_SRC)/rtl/tl1_top.sv $(BUILD)/tl1_bank/synth/netlist.v \
	  $(XPROP_SELFTEST_SYNTH))
	mkdir -p $(XPROP_BUILD)
	status=pass
	runs=0
	failed=0
	sources="$(selftest_rtl)"
	$(call xprop_runs,selftest_rtl,XPROP_STATE XPROP_SELFTEST,$$sources)
	$(call xprop_runs,selftest_netlist,,$(SCAN_BUILD)/kit_flavours.v $(BUILD)/tl1_bank/synth/netlist.v $(XPROP_SELFTEST_SYNTH))
	echo "$@: $$status, $$failed of $$runs runs failed"
	[ $$status = pass ]

# Show that the check fails on a copy of the RTL whose register has lost its reset: the AR valid register in the RTL,
# and INJECTED in the self-test revision's patched copy, which only the revision's state checks can see
xprop-bad: xprop_bad_folder = $(XPROP_BUILD)/bad
xprop-bad: xprop_bad_source = rtl
xprop-bad: xprop_bad_file = tl1_axi_read.sv
xprop-bad: xprop_bad_reset = arvalid_q <= 1'b0;
xprop-bad: xprop_bad_defines = XPROP_STATE
xprop-bad: xprop_bad_unknown = axi_arvalid
xprop-bad-selftest: xprop_bad_folder = $(XPROP_BUILD)/bad_selftest
xprop-bad-selftest: xprop_bad_source = $(TEST_SELFTEST_SRC)/rtl
xprop-bad-selftest: xprop_bad_file = tl1_lockstep_compare.sv
xprop-bad-selftest: xprop_bad_reset = injected <= 1'b0;
xprop-bad-selftest: xprop_bad_defines = XPROP_STATE XPROP_SELFTEST
xprop-bad-selftest: xprop_bad_unknown = u_lockstep_compare.injected
xprop-bad xprop-bad-selftest: tests/xprop/xprop_tb.sv
	@rm -rf $(xprop_bad_folder)
	mkdir -p $(xprop_bad_folder)/rtl
	cp $(xprop_bad_source)/*.sv $(xprop_bad_folder)/rtl/

	# Delete the first assignment of the register, the one under reset
	sed -i "0,/^      $(xprop_bad_reset)$$/{//d}" $(xprop_bad_folder)/rtl/$(xprop_bad_file)
	if cmp -s $(xprop_bad_source)/$(xprop_bad_file) $(xprop_bad_folder)/rtl/$(xprop_bad_file); then
	  echo "the reset '$(xprop_bad_reset)' was not found in $(xprop_bad_source)/$(xprop_bad_file)"
	  echo "$@: FAIL"
	  exit 1
	fi
	diff $(xprop_bad_source)/$(xprop_bad_file) $(xprop_bad_folder)/rtl/$(xprop_bad_file) || true
	echo "xprop of $(xprop_bad_source) without the reset '$(xprop_bad_reset)'"
	sources="$$(ls $(xprop_bad_folder)/rtl/tl1_pkg.sv; ls $(xprop_bad_folder)/rtl/*.sv | grep -v '/tl1_pkg\.sv$$' | sort)"
	if $(call simulate,xprop_tb,$(xprop_bad_defines),,$(CELL_MODELS) $(SRAM_MODELS) $$sources \
	    tests/xprop/xprop_tb.sv) > $(xprop_bad_folder)/xprop.log 2>&1; then
	  echo "xprop passed the RTL without the reset"
	  echo "$@: FAIL"
	  exit 1
	fi
	if ! grep -q 'xprop: $(xprop_bad_unknown) is unknown' $(xprop_bad_folder)/xprop.log; then
	  echo "xprop failed without naming $(xprop_bad_unknown)"
	  tail -5 $(xprop_bad_folder)/xprop.log
	  echo "$@: FAIL"
	  exit 1
	fi
	grep -m 3 'is unknown' $(xprop_bad_folder)/xprop.log
	grep 'xprop: FAIL' $(xprop_bad_folder)/xprop.log
	echo "xprop failed the RTL without the reset, as it should"
	echo "$@: pass"

# Lockstep fault injection on the RTL, which forces bank signals and so stands outside the sign-off bench
FAULT_BUILD := $(BUILD)/fault_inject
FAULT_SOURCES = $(TEST_RTL) $(SRAM_MODELS) $(addprefix -v ,$(CELL_MODELS)) tb/tl1_ref_pkg.sv tb/tl1_axi_l2.sv \
  tb/tl1_ring_driver.sv tests/fault_inject_tb.sv
.PHONY: fault-inject fault-inject-bad fault-inject-selftest fault-inject-bad-selftest
fault-inject:
	@mkdir -p $(FAULT_BUILD)
	echo "lockstep fault injection"
	if $(call simulate,fault_inject_tb,,,$(FAULT_SOURCES)) > $(FAULT_BUILD)/run.log 2>&1 \
	    && grep -q '^BENCH PASS' $(FAULT_BUILD)/run.log; then
	  echo "fault-inject: pass"
	else
	  grep -E 'BENCH FAIL|Error' $(FAULT_BUILD)/run.log | head -5
	  echo "fault-inject: FAIL"
	  exit 1
	fi

# Show that the test fails with the comparator's mismatch terms held low
fault-inject-bad:
	@mkdir -p $(FAULT_BUILD)
	echo "lockstep fault injection with the compare forced off"
	if $(call simulate,fault_inject_tb,,,$(FAULT_SOURCES) +compare_off) > $(FAULT_BUILD)/bad.log 2>&1; then
	  echo "the fault injection passed with the compare off"
	  echo "fault-inject-bad: FAIL"
	  exit 1
	fi
	grep -m 3 'BENCH FAIL' $(FAULT_BUILD)/bad.log
	echo "fault-inject-bad: pass, the test failed with the compare off, as it should"

# Lockstep fault injection on a revision's patched copy of the RTL and testbench, with the compare on and forced off
# The self-test revision's variables are set here, and revision metal_fix's checks set them for its copy.
fault-inject-selftest fault-inject-bad-selftest: fault_revision = the self-test revision
fault-inject-selftest fault-inject-bad-selftest: fault_source = $(TEST_SELFTEST_SRC)
fault-inject-selftest fault-inject-bad-selftest: fault_log = selftest
fault_revision_rtl = $$(ls $(fault_source)/rtl/tl1_pkg.sv; ls $(fault_source)/rtl/*.sv | grep -v '/tl1_pkg\.sv$$' | sort)
FAULT_REVISION_MODELS = $(SRAM_MODELS) $(addprefix -v ,$(CELL_MODELS)) $(addprefix $(fault_source)/tb/,tl1_ref_pkg.sv \
  tl1_axi_l2.sv tl1_ring_driver.sv) tests/fault_inject_tb.sv
fault-inject-selftest fault-inject-bad-selftest fault-inject-metal-fix fault-inject-bad-metal-fix:
	@$(call require_inputs,$(fault_source)/rtl/tl1_top.sv $(fault_source)/rtl/tl1_lockstep_compare.sv \
	  $(fault_source)/tb/tl1_ring_driver.sv)
	mkdir -p $(FAULT_BUILD)
	sources="$(fault_revision_rtl)"
	case $@ in
	  fault-inject-bad-*)
	    echo "lockstep fault injection on $(fault_revision) with the compare forced off"
	    if $(call simulate,fault_inject_tb,,,$$sources $(FAULT_REVISION_MODELS) +compare_off) > $(FAULT_BUILD)/$(fault_log)_bad.log 2>&1; then
	      echo "the fault injection passed $(fault_revision) with the compare off"
	      echo "$@: FAIL"
	      exit 1
	    fi
	    if ! grep -m 3 'BENCH FAIL' $(FAULT_BUILD)/$(fault_log)_bad.log; then
	      echo "the fault injection stopped without a bench verdict, see $(FAULT_BUILD)/$(fault_log)_bad.log"
	      echo "$@: FAIL"
	      exit 1
	    fi
	    echo "$@: pass, the test failed with the compare off, as it should"
	    ;;
	  *)
	    echo "lockstep fault injection on $(fault_revision)"
	    if $(call simulate,fault_inject_tb,,,$$sources $(FAULT_REVISION_MODELS)) > $(FAULT_BUILD)/$(fault_log).log 2>&1 \
	        && grep -q '^BENCH PASS' $(FAULT_BUILD)/$(fault_log).log; then
	      echo "$@: pass"
	    else
	      grep -E 'BENCH FAIL|Error' $(FAULT_BUILD)/$(fault_log).log | head -5
	      echo "$@: FAIL"
	      exit 1
	    fi
	    ;;
	esac
