# Simulator and netlist writer of the tests

TEST_THREADS ?= 2

# Simulate top module $(1) in four states, with defines $(2), include folders $(3) and sources $(4)
# The netlists run on the kit's zero-delay cell models, so their specify blocks are left out.
simulate = poppy sim --threads $(TEST_THREADS) --build-threads $(TEST_THREADS) -nospecify --top $(1) \
  $(addprefix -D,$(2)) $(addprefix -I,$(3)) $(4)

# Write the Verilog netlist of each placed level for the scan simulation
define placed_netlist_rule
$(BUILD)/scan/$(1).v: $(BUILD)/$(1)/place/$(1).odb tests/scan/write_netlist.tcl
	@mkdir -p $(BUILD)/scan
	echo "netlist of the placed $(1)"
	INPUT_DB=$(abspath $(BUILD)/$(1)/place/$(1).odb) NETLIST_OUT=$(abspath $(BUILD)/scan/$(1).v) \
	  laypnr -threads $(TEST_THREADS) -no_splash -exit tests/scan/write_netlist.tcl 2>&1 | tee $(BUILD)/scan/$(1).netlist.log
endef
$(foreach level,tl1_bank tl1_top,$(eval $(call placed_netlist_rule,$(level))))
