# Scan shift and reset simulations

include tools/sim.mk

.PHONY: scan-sim scan-sim-bad xprop xprop-bad scan-sim-tl1_bank scan-sim-tl1_top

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

# Show that both checks fail on a bank netlist with the scan inputs of two flops in chains 1 and 3 swapped
# The simulation of the bad copy expects the chains traced in the good netlist.
scan-sim-bad: $(SCAN_BUILD)/tl1_bank/chains.svh $(SCAN_BUILD)/kit_flavours.v tests/scan/scan_shift_tb.sv
	@rm -rf $(SCAN_BUILD)/bad
	mkdir -p $(SCAN_BUILD)/bad
	echo "bank netlist with two scan inputs swapped"
	python3 scripts/swap_scan_inputs.py --netlist $(SCAN_BUILD)/tl1_bank.v --chains $(SCAN_BUILD)/tl1_bank/chains.json \
	  --swap 1 3 --output $(SCAN_BUILD)/bad/tl1_bank.v
	cp $(SCAN_BUILD)/tl1_bank/chains.svh $(SCAN_BUILD)/bad/chains.svh
	status=pass

	echo "scan trace of the bad netlist"
	if python3 scripts/scan_chains.py --netlist $(SCAN_BUILD)/bad/tl1_bank.v --top tl1_bank --chains $(scan_chains_tl1_bank) \
	    --models $(CELL_MODELS) $(SRAM_MODELS) --json $(SCAN_BUILD)/bad/trace.json --header $(SCAN_BUILD)/bad/trace.svh \
	    > $(SCAN_BUILD)/bad/trace.log 2>&1; then
	  echo "the scan trace passed the bad netlist"
	  status=FAIL
	elif grep '^FAIL' $(SCAN_BUILD)/bad/trace.log; then
	  echo "the scan trace failed the bad netlist, as it should"
	else
	  echo "the scan trace stopped without a verdict"
	  tail -5 $(SCAN_BUILD)/bad/trace.log
	  status=FAIL
	fi

	echo "scan shift simulation of the bad netlist"
	if $(call simulate,scan_shift_tb,,$(SCAN_BUILD)/bad,$(CELL_MODELS) $(SCAN_BUILD)/kit_flavours.v $(SRAM_MODELS) \
	    $(SCAN_BUILD)/bad/tl1_bank.v tests/scan/scan_shift_tb.sv) > $(SCAN_BUILD)/bad/shift.log 2>&1; then
	  echo "the scan shift simulation passed the bad netlist"
	  status=FAIL
	elif grep -q '^scan shift: chain .* FAIL$$' $(SCAN_BUILD)/bad/shift.log; then
	  grep '^scan shift: chain .* FAIL$$' $(SCAN_BUILD)/bad/shift.log
	  echo "the scan shift simulation failed the bad netlist, as it should"
	else
	  echo "the scan shift simulation stopped without a verdict"
	  tail -5 $(SCAN_BUILD)/bad/shift.log
	  status=FAIL
	fi
	echo "scan-sim-bad: $$status"
	[ $$status = pass ]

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

# Show that the check fails on a copy of the RTL whose AR valid register has lost its reset
XPROP_MUTANT := $(XPROP_BUILD)/bad/rtl
xprop-bad: tests/xprop/xprop_tb.sv
	@rm -rf $(XPROP_BUILD)/bad
	mkdir -p $(XPROP_MUTANT)
	cp rtl/*.sv $(XPROP_MUTANT)/
	sed -i "/^      arvalid_q <= 1'b0;$$/d" $(XPROP_MUTANT)/tl1_axi_read.sv
	if cmp -s rtl/tl1_axi_read.sv $(XPROP_MUTANT)/tl1_axi_read.sv; then
	  echo "the reset of arvalid_q was not found in rtl/tl1_axi_read.sv"
	  echo "xprop-bad: FAIL"
	  exit 1
	fi
	diff rtl/tl1_axi_read.sv $(XPROP_MUTANT)/tl1_axi_read.sv || true
	echo "xprop of the RTL without the reset of arvalid_q"
	if $(call simulate,xprop_tb,XPROP_STATE,,$(CELL_MODELS) $(SRAM_MODELS) $(patsubst rtl/%,$(XPROP_MUTANT)/%,$(TEST_RTL)) \
	    tests/xprop/xprop_tb.sv) > $(XPROP_BUILD)/bad/xprop.log 2>&1; then
	  echo "xprop passed the RTL without the reset"
	  echo "xprop-bad: FAIL"
	  exit 1
	fi
	if ! grep -q 'xprop: axi_arvalid is unknown' $(XPROP_BUILD)/bad/xprop.log; then
	  echo "xprop failed without naming axi_arvalid"
	  tail -5 $(XPROP_BUILD)/bad/xprop.log
	  echo "xprop-bad: FAIL"
	  exit 1
	fi
	grep -m 3 'is unknown' $(XPROP_BUILD)/bad/xprop.log
	grep 'xprop: FAIL' $(XPROP_BUILD)/bad/xprop.log
	echo "xprop failed the RTL without the reset, as it should"
	echo "xprop-bad: pass"

# Lockstep fault injection on the RTL, which forces bank signals and so stands outside the sign-off bench
FAULT_BUILD := $(BUILD)/fault_inject
FAULT_SOURCES = $(TEST_RTL) $(SRAM_MODELS) $(addprefix -v ,$(CELL_MODELS)) tb/tl1_ref_pkg.sv tb/tl1_axi_l2.sv \
  tb/tl1_ring_driver.sv tests/fault_inject_tb.sv
.PHONY: fault-inject fault-inject-bad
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
