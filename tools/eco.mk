# Equivalence of each ECO round with the routed base netlist

# Netlists of a level for the proof: the top carries its partitions' netlists with it, so that the whole hierarchy
# is compared and no partition stands as a black box. Every round of every revision is compared with the base.
eco_equiv_base_tl1_bank := $(BUILD)/tl1_bank/final/final.v
eco_equiv_base_tl1_top := $(BUILD)/tl1_top/final/final.v $(BUILD)/tl1_bank/final/final.v
eco_equiv_round_tl1_bank = $(BUILD)/tl1_bank_$(1)/round$(2)/tl1_bank.v
eco_equiv_round_tl1_top = $(BUILD)/tl1_top_$(1)/round$(2)/tl1_top.v $(BUILD)/tl1_bank_$(1)/final/final.v

# Both netlists hold the same scan chains, so no input is held and every register is paired by name.
define eco_equiv_rule
$(call stamp,$(1)_$(2),round$(3)/equiv): $(call stamp,$(1)_$(2),round$(3)) $(if $(filter tl1_top,$(1)),$(call stamp,tl1_bank_$(2),final)) tools/eco.mk force
	$$(call stage_begin,$$(call stamp,$(1)_$(2),round$(3)/equiv),$(eco_equiv_base_$(1)) $(call eco_equiv_round_$(1),$(2),$(3)) tools/eco.mk,,\
	  $(BUILD)/$(1)_$(2)/round$(3)/equiv/equiv.log,equivalence of ECO round $(3) of the $(eco_clock_$(2)) $(1) with the base)
	work=$$$$(realpath -m $(BUILD)/$(1)_$(2)/round$(3)/equiv)
	rm -rf $$$$work/inputs $$$$work/report.json
	mkdir -p $$$$work/inputs/base $$$$work/inputs/round
	i=0; for file in $(eco_equiv_base_$(1)); do i=$$$$((i + 1)); cp $$$$file $$$$work/inputs/base/netlist$$$$i.v; done
	i=0; for file in $(call eco_equiv_round_$(1),$(2),$(3)); do i=$$$$((i + 1)); cp $$$$file $$$$work/inputs/round/netlist$$$$i.v; done
	{
	  echo "input_paths:"
	  echo "  - [$$$$(cd $$$$work && ls inputs/base/netlist*.v | sed "s/.*/'&'/" | paste -sd, -)]"
	  echo "  - [$$$$(cd $$$$work && ls inputs/round/netlist*.v | sed "s/.*/'&'/" | paste -sd, -)]"
	  echo "verilog_design1_top: '$(1)'"
	  echo "verilog_design2_top: '$(1)'"
	  echo "liberty_files: [$(subst $(space),$(comma) ,$(strip $(foreach lib,$(SLOW_LIBS) $(MACRO_LIBS),'$(lib)')))]"
	  echo "registers: paired"
	  echo "clock: $(equiv_clocks_$(1))"
	  $(if $(filter tl1_top,$(1)),echo "control_rule: off")
	  echo "threads: $(THREADS)"
	  echo "budget_wall_s: $(EQUIV_WALL)"
	  echo "report_json: report.json"
	} > $$$$work/job.yaml
	echo "equivalence check of ECO round $(3) of the $(eco_clock_$(2)) $(1), wall budget $(EQUIV_WALL) s"
	(cd $$$$work && $(EQUIV) --config job.yaml 2>&1 | tee equiv.log)
	$$(call stage_end,$$(call stamp,$(1)_$(2),round$(3)/equiv))
$(1)-$(2)-round$(3)-equiv: $(call stamp,$(1)_$(2),round$(3)/equiv)
.PHONY: $(1)-$(2)-round$(3)-equiv
endef
$(foreach level,$(LEVELS),$(foreach revision,$(ECO_REVISIONS),$(foreach round,$(call eco_rounds,$(level),$(revision)),\
  $(eval $(call eco_equiv_rule,$(level),$(revision),$(round))))))
eco_equiv_targets = $(foreach level,$(LEVELS),$(foreach round,$(call eco_rounds,$(level),$(1)),$(level)-$(1)-round$(round)-equiv))
eco-equiv: $(call eco_equiv_targets,eco)
eco-equiv-1050: $(call eco_equiv_targets,1050)
.PHONY: eco-equiv eco-equiv-1050

# Synthesis of the self-test revision's patched sources, at the revision's period
$(call stamp,tl1_top_selftest,synth): tl1_top-selftest-src $(SELFTEST_BUILD)/sdc/tl1_top.func.sdc tools/synth.tcl force
	$(call stage_begin,$(call stamp,tl1_top_selftest,synth),$(SELFTEST_RTL_FILES) $(SELFTEST_BUILD)/sdc/tl1_top.func.sdc \
	  tools/synth.tcl,,$(SELFTEST_BUILD)/synth/netlist.v,synthesis of the patched tl1_top)
	rm -rf $(SELFTEST_BUILD)/synth/stages
	LEVEL=tl1_top OUT_DIR=$(SELFTEST_BUILD)/synth PLATFORM_DIR=$(PLATFORM_DIR) THREADS=$(THREADS) \
	  RTL_FILES="$(abspath $(SELFTEST_RTL_FILES))" SDC_FILE=$(abspath $(SELFTEST_BUILD)/sdc/tl1_top.func.sdc) \
	  $(SYNTH) tools/synth.tcl 2>&1 | tee $(SELFTEST_BUILD)/synth/synth.log
	$(call stage_end,$(call stamp,tl1_top_selftest,synth))

# Synthesis of revision metal_fix's doubly patched sources, at the revision's period
# The layout of the revision is not made from it: the final netlist is proved equal to it.
$(call stamp,tl1_top_metal_fix,synth): tl1_top-metal-fix-src $(METAL_FIX_BUILD)/sdc/tl1_top.func.sdc tools/synth.tcl force
	$(call stage_begin,$(call stamp,tl1_top_metal_fix,synth),$(METAL_FIX_RTL_FILES) $(METAL_FIX_BUILD)/sdc/tl1_top.func.sdc \
	  tools/synth.tcl,,$(METAL_FIX_BUILD)/synth/netlist.v,synthesis of the doubly patched tl1_top)
	rm -rf $(METAL_FIX_BUILD)/synth/stages
	LEVEL=tl1_top OUT_DIR=$(METAL_FIX_BUILD)/synth PLATFORM_DIR=$(PLATFORM_DIR) THREADS=$(THREADS) \
	  RTL_FILES="$(abspath $(METAL_FIX_RTL_FILES))" SDC_FILE=$(abspath $(METAL_FIX_BUILD)/sdc/tl1_top.func.sdc) \
	  $(SYNTH) tools/synth.tcl 2>&1 | tee $(METAL_FIX_BUILD)/synth/synth.log
	$(call stage_end,$(call stamp,tl1_top_metal_fix,synth))
