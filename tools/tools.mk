# Synthesis, layout and equivalence tools

THREADS ?= 4
ROUTE_THREADS ?= 8
SYNTH := gatesyn
ROUTER := laypnr -threads $(THREADS) -no_splash -exit
DETAILED_ROUTER := laypnr -threads $(ROUTE_THREADS) -no_splash -exit
# The self-test revision's stages run at the thread count that its signed-off layout was made with, since the router
# repeats a run exactly only at a fixed count
SELFTEST_THREADS := 8
SELFTEST_ROUTER := laypnr -threads $(SELFTEST_THREADS) -no_splash -exit
EQUIV := eqcheck
PICTURE := openroad -no_splash -exit

# Wall budget of one equivalence proof, in seconds
EQUIV_WALL ?= 1800

# Environment of a flow stage: level $(1), stage folder $(2)
router_env = LEVEL=$(1) FLOW_HOME=$(FLOW_HOME) FLOW_DIR=$(abspath $(FLOW_DIR)) TOOLS_DIR=$(abspath $(TOOLS_DIR)) \
  STAGE_DIR=$(abspath $(2)) BANK_VIEWS=$(abspath $(BANK_VIEWS))

# Slow corner libraries, as synthesis reads them
SLOW_LIBS = $(foreach vt,L R SL,$(foreach group,SEQ INVBUF SIMPLE AO OA,\
  $(firstword $(sort $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group)_$(vt)VT_SS_nldm_*.lib*)))))
MACRO_LIBS = $(foreach macro,fakeram_256x128 fakeram7_64x28 fakeram7_64x256,$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)

comma := ,
space := $(subst ,, )

# Ports and inputs held for the equivalence check of each level
# Scan is stitched after placement and its outputs are not in the source, so both are taken off the proof.
equiv_constants_tl1_bank := {scan_en: 0}
equiv_constants_tl1_top := {scan_en: 0, test_mode: 0}
equiv_clocks_tl1_bank := ['core_clk']
equiv_clocks_tl1_top := ['core_clk', 'ring_clk']
equiv_boxes_tl1_bank :=
equiv_boxes_tl1_top := --blackbox tl1_bank

define level_rules
# Synthesis
$(call stamp,$(1),synth): $(RTL_FILES) $(SDC_DIR)/$(1).func.sdc tools/synth.tcl force
	$(call stage_begin,$(call stamp,$(1),synth),$(RTL_FILES) $(SDC_DIR)/$(1).func.sdc tools/synth.tcl,,$(BUILD)/$(1)/synth/netlist.v,synthesis of $(1))
	rm -rf $(BUILD)/$(1)/synth/stages
	LEVEL=$(1) OUT_DIR=$(BUILD)/$(1)/synth PLATFORM_DIR=$(PLATFORM_DIR) THREADS=$(THREADS) RTL_FILES="$(abspath $(RTL_FILES))" \
	  SDC_FILE=$(abspath $(SDC_DIR)/$(1).func.sdc) $(SYNTH) tools/synth.tcl 2>&1 | tee $(BUILD)/$(1)/synth/synth.log
	$(call stage_end,$(call stamp,$(1),synth))

# Floorplan, with its macro and supply checks
$(call stamp,$(1),floorplan): $(call stamp,$(1),synth) $(FLOORPLAN_SCRIPTS) force
	$(call stage_begin,$(call stamp,$(1),floorplan),$(BUILD)/$(1)/synth/netlist.v $(FLOORPLAN_SCRIPTS) $(SDC_DIR)/$(1).func.sdc \
	  $(if $(filter tl1_top,$(1)),$(BANK_VIEW_FILES)),,$(BUILD)/$(1)/floorplan/$(1).odb,floorplan of $(1))
	$(call router_env,$(1),$(BUILD)/$(1)/floorplan) NETLIST=$(abspath $(BUILD)/$(1)/synth/netlist.v) \
	  SDC_FILE=$(abspath $(SDC_DIR)/$(1).func.sdc) $(ROUTER) $(FLOW_DIR)/floorplan.tcl 2>&1 | tee $(BUILD)/$(1)/floorplan/floorplan.log
	$(call stage_end,$(call stamp,$(1),floorplan))

# Placement, then the constraint check of every mode on the placed netlist
$(call stamp,$(1),place): $(call stamp,$(1),floorplan) $(PLACE_SCRIPTS) force
	$(call stage_begin,$(call stamp,$(1),place),$(BUILD)/$(1)/floorplan/$(1).odb $(PLACE_SCRIPTS) $(call mode_sdc,$(1)),global_only=$(GLOBAL_ONLY),$(BUILD)/$(1)/place/$(1).odb,placement of $(1))
	$(call router_env,$(1),$(BUILD)/$(1)/place) INPUT_DB=$(abspath $(BUILD)/$(1)/floorplan/$(1).odb) GLOBAL_ONLY=$(GLOBAL_ONLY) \
	  SDC_FILE=$(abspath $(SDC_DIR)/$(1).func.sdc) $(ROUTER) $(FLOW_DIR)/place.tcl 2>&1 | tee $(BUILD)/$(1)/place/place.log
	for mode in $(MODES); do
	  echo "constraint check of $(1), $$$$mode mode"
	  $(call router_env,$(1),$(BUILD)/$(1)/place) INPUT_DB=$(abspath $(BUILD)/$(1)/place/$(1).odb) \
	    SDC_FILE=$(abspath $(SDC_DIR))/$(1).$$$$mode.sdc $(ROUTER) $(FLOW_DIR)/constraints.tcl 2>&1 \
	    | tee $(BUILD)/$(1)/place/constraints.$$$$mode.log
	done
	$(call stage_end,$(call stamp,$(1),place))

# Clock tree, with setup and hold repaired on it
$(call stamp,$(1),cts): $(call stamp,$(1),place) $(CTS_SCRIPTS) force
	$(call stage_begin,$(call stamp,$(1),cts),$(BUILD)/$(1)/place/$(1).odb $(CTS_SCRIPTS) $(if $(filter tl1_top,$(1)),$(FLOW_DIR)/trunk.tcl $(FLOW_DIR)/port_registers.tcl $(FLOW_DIR)/partition_clock.tcl $(BANK_VIEWS)/tl1_bank_SS.latency) $(SDC_DIR)/$(1).func.sdc,,$(BUILD)/$(1)/cts/$(1).odb,clock tree of $(1))
	$(call router_env,$(1),$(BUILD)/$(1)/cts) INPUT_DB=$(abspath $(BUILD)/$(1)/place/$(1).odb) \
	  SDC_FILE=$(abspath $(SDC_DIR)/$(1).func.sdc) $(ROUTER) $(FLOW_DIR)/cts.tcl 2>&1 | tee $(BUILD)/$(1)/cts/cts.log
	$(call stage_end,$(call stamp,$(1),cts))

# Global and detailed routing, antennas and fill
$(call stamp,$(1),route): $(call stamp,$(1),cts) $(ROUTE_SCRIPTS) force
	$(call stage_begin,$(call stamp,$(1),route),$(BUILD)/$(1)/cts/$(1).odb $(ROUTE_SCRIPTS) $(SDC_DIR)/$(1).func.sdc,,$(BUILD)/$(1)/route/$(1).odb,routing of $(1))
	$(call router_env,$(1),$(BUILD)/$(1)/route) INPUT_DB=$(abspath $(BUILD)/$(1)/cts/$(1).odb) \
	  SDC_FILE=$(abspath $(SDC_DIR)/$(1).func.sdc) $(DETAILED_ROUTER) $(FLOW_DIR)/route.tcl 2>&1 | tee $(BUILD)/$(1)/route/route.log
	$(call stage_end,$(call stamp,$(1),route))

# Final DEF, netlist, constraints and one SPEF a corner from the router's extraction
$(call stamp,$(1),final): $(call stamp,$(1),route) $(FINAL_SCRIPTS) force
	$(call stage_begin,$(call stamp,$(1),final),$(BUILD)/$(1)/route/$(1).odb $(FINAL_SCRIPTS) $(SDC_DIR)/$(1).func.sdc,,$(BUILD)/$(1)/final/final.def,final views of $(1))
	$(call router_env,$(1),$(BUILD)/$(1)/final) INPUT_DB=$(abspath $(BUILD)/$(1)/route/$(1).odb) \
	  SDC_FILE=$(abspath $(SDC_DIR)/$(1).func.sdc) $(ROUTER) $(FLOW_DIR)/final.tcl 2>&1 | tee $(BUILD)/$(1)/final/final.log
	$(call stage_end,$(call stamp,$(1),final))

# Abstract and one timing view per corner of the routed level, each in a session of its own
$(call stamp,$(1),views): $(call stamp,$(1),route) $(VIEW_SCRIPTS) force
	$(call stage_begin,$(call stamp,$(1),views),$(BUILD)/$(1)/route/$(1).odb $(SDC_DIR)/$(1).func.sdc $(VIEW_SCRIPTS),,$(call view_files,$(1)) $(BUILD)/$(1)/views/$(1)_SS.latency,timing views of $(1))
	for corner in $(foreach corner,$(VIEW_CORNERS),$(firstword $(subst :, ,$(corner)))); do
	  echo "timing view of $(1) at the $$$$corner corner"
	  $(call router_env,$(1),$(BUILD)/$(1)/views) INPUT_DB=$(abspath $(BUILD)/$(1)/route/$(1).odb) VIEW_CORNER=$$$$corner \
	    SDC_FILE=$(abspath $(SDC_DIR)/$(1).func.sdc) $(ROUTER) $(FLOW_DIR)/views.tcl 2>&1 | tee $(BUILD)/$(1)/views/views.$$$$corner.log
	done
	$(call stage_end,$(call stamp,$(1),views))

# Picture of the routed layout
$(call stamp,$(1),final/picture): $(call stamp,$(1),final) $(FLOW_DIR)/picture.tcl force
	$(call stage_begin,$(call stamp,$(1),final/picture),$(BUILD)/$(1)/final/final.def $(FLOW_DIR)/picture.tcl \
	  $(if $(filter tl1_top,$(1)),$(BANK_VIEWS)/tl1_bank.lef),,$(BUILD)/$(1)/final/$(1).png,picture of the routed $(1))
	LEVEL=$(1) FLOW_HOME=$(FLOW_HOME) FLOW_DIR=$(abspath $(FLOW_DIR)) BANK_VIEWS=$(abspath $(BANK_VIEWS)) \
	  PICTURE_DEF=$(abspath $(BUILD)/$(1)/final/final.def) PICTURE_FILE=$(abspath $(BUILD)/$(1)/final/$(1).png) QT_QPA_PLATFORM=offscreen \
	  $(if $(filter tl1_top,$(1)),PICTURE_SMALL=$(abspath $(BUILD)/$(1)/final/$(1)_small.png)) \
	  $(PICTURE) $(FLOW_DIR)/picture.tcl 2>&1 | tee $(BUILD)/$(1)/final/picture.log
	$(call stage_end,$(call stamp,$(1),final/picture))

# Picture of the placed layout
$(call stamp,$(1),picture): $(call stamp,$(1),place) $(FLOW_DIR)/picture.tcl force
	$(call stage_begin,$(call stamp,$(1),picture),$(BUILD)/$(1)/place/$(1).def $(FLOW_DIR)/picture.tcl \
	  $(if $(filter tl1_top,$(1)),$(BANK_VIEWS)/tl1_bank.lef),,$(BUILD)/$(1)/place/$(1).png,picture of $(1))
	LEVEL=$(1) FLOW_HOME=$(FLOW_HOME) FLOW_DIR=$(abspath $(FLOW_DIR)) BANK_VIEWS=$(abspath $(BANK_VIEWS)) \
	  PICTURE_DEF=$(abspath $(BUILD)/$(1)/place/$(1).def) PICTURE_FILE=$(abspath $(BUILD)/$(1)/place/$(1).png) QT_QPA_PLATFORM=offscreen \
	  $(PICTURE) $(FLOW_DIR)/picture.tcl 2>&1 | tee $(BUILD)/$(1)/place/picture.log
	$(call stage_end,$(call stamp,$(1),picture))

# Equivalence of the placed netlist with the source
# The reference writes as x the queue reads whose index could pass the last of its 20 entries. The pointers wrap at
# the last entry, so those reads never happen, and the job lets an x of the reference match any value (dont_care);
# with x held free the proof stayed undecided after 12 minutes at a queue depth of 20.
# The checker refuses paths through symbolic links and inputs in its own folder, so it runs in the real folder with
# its inputs one folder below.
$(call stamp,$(1),equiv): $(call stamp,$(1),place) tools/equiv.tcl force
	$(call stage_begin,$(call stamp,$(1),equiv),$(BUILD)/$(1)/place/$(1).odb $(RTL_FILES) tools/equiv.tcl tools/tools.mk,,$(BUILD)/$(1)/equiv/equiv.log,equivalence of $(1))
	work=$$$$(realpath -m $(BUILD)/$(1)/equiv)
	rm -rf $$$$work/inputs $$$$work/report.json
	mkdir -p $$$$work/inputs
	echo "reference of $(1)"
	$(SYNTH) ref --top $(1) $(addprefix --lib ,$(SLOW_LIBS) $(MACRO_LIBS)) $(equiv_boxes_$(1)) --remove-port scan_out \
	  --findings $$$$work/inputs/findings.txt -o $$$$work/inputs/reference.v $(abspath $(RTL_FILES)) 2>&1 | tee $$$$work/reference.log
	echo "placed netlist of $(1) without its scan outputs"
	$(call router_env,$(1),$(BUILD)/$(1)/equiv) INPUT_DB=$(abspath $(BUILD)/$(1)/place/$(1).odb) NETLIST_OUT=$$$$work/inputs/netlist.v \
	  $(ROUTER) tools/equiv.tcl 2>&1 | tee $$$$work/netlist.log
	cp -r $(abspath $(BUILD)/$(1)/synth/stages) $$$$work/inputs/stages
	{
	  echo "input_paths:"
	  echo "  - ['inputs/reference.v', 'inputs/reference.v.boxes']"
	  echo "  - ['inputs/netlist.v', 'inputs/reference.v.boxes']"
	  echo "verilog_design1_top: '$(1)'"
	  echo "verilog_design2_top: '$(1)'"
	  echo "liberty_files: [$(subst $(space),$(comma) ,$(strip $(foreach lib,$(SLOW_LIBS) $(MACRO_LIBS),'$(lib)')))]"
	  echo "mode: replace"
	  echo "golden_x: dont_care"
	  echo "coarse_cells: true"
	  echo "clock: $(equiv_clocks_$(1))"
	  echo "constants: $(equiv_constants_$(1))"
	  $(if $(filter tl1_top,$(1)),echo "control_rule: off")
	  echo "hints: ['inputs/stages']"
	  echo "threads: $(THREADS)"
	  echo "budget_wall_s: $(EQUIV_WALL)"
	  echo "report_json: report.json"
	} > $$$$work/job.yaml
	echo "equivalence check of $(1), wall budget $(EQUIV_WALL) s"
	(cd $$$$work && $(EQUIV) --config job.yaml 2>&1 | tee equiv.log)
	$(call stage_end,$(call stamp,$(1),equiv))
endef

$(foreach level,$(LEVELS),$(eval $(call level_rules,$(level))))

$(BANK_VIEW_FILES): $(call stamp,tl1_bank,views)
