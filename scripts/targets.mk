# Target checks: Vt mix, IR drop shares and the ECO size

SHELL := bash
.SHELLFLAGS := -o pipefail -ec
.ONESHELL:

BUILD ?= build
FLOW_HOME ?= /opt/orfs/flow
STA ?= sta

# Inputs, routed levels and sign-off reports
# The checks take no make prerequisites, so that none of them starts the flow or a sign-off run. A missing input
# fails the check that reads it.
BANK_FINAL ?= $(BUILD)/tl1_bank/final
TOP_FINAL ?= $(BUILD)/tl1_top/final
BANK_IR ?= $(BUILD)/signoff/tl1_bank/ir
TOP_IR ?= $(BUILD)/signoff/tl1_top/ir
BANK_VIEWS ?= $(BUILD)/tl1_bank/views
TARGETS_BUILD := $(BUILD)/targets

# Inputs of the ECO revision, its last round's netlists and its sign-off runs' IR reports
ECO_BANK_FINAL ?= $(BUILD)/tl1_bank_eco/final
ECO_TOP_FINAL ?= $(BUILD)/tl1_top_eco/final
ECO_BANK_IR ?= $(BUILD)/signoff/tl1_bank_eco/ir
ECO_TOP_IR ?= $(BUILD)/signoff/tl1_top_eco/ir
ECO_1050_BANK_FINAL ?= $(BUILD)/tl1_bank_1050/final
ECO_1050_TOP_FINAL ?= $(BUILD)/tl1_top_1050/final
ECO_1050_BANK_IR ?= $(BUILD)/signoff/tl1_bank_1050/ir
ECO_1050_TOP_IR ?= $(BUILD)/signoff/tl1_top_1050/ir

# Inputs of the self-test revision of the top, which keeps the grade's bank
ECO_SELFTEST_TOP_FINAL ?= $(BUILD)/tl1_top_selftest/final
ECO_SELFTEST_TOP_IR ?= $(BUILD)/signoff/tl1_top_selftest/ir

.PHONY: check-vt check-vt-bad check-ir-share check-ir-share-bad eco-size check-vt-eco check-ir-share-eco check-vt-1050 \
  check-ir-share-1050 check-vt-selftest check-vt-bad-selftest check-ir-share-selftest check-ir-share-bad-selftest

# Hold the SLVT share of each level and of the whole block to the specification's cap
check-vt:
	@mkdir -p $(TARGETS_BUILD)
	start=$$(date +%s)
	BANK_FINAL=$(BANK_FINAL) TOP_FINAL=$(TOP_FINAL) python3 scripts/check_vt.py | tee $(TARGETS_BUILD)/check_vt.log
	echo "Vt check took $$(( $$(date +%s) - start )) s"

# Hold the ECO revision to the same cap
check-vt-eco:
	@mkdir -p $(TARGETS_BUILD)
	echo "Vt check of the ECO revision, $(ECO_BANK_FINAL) and $(ECO_TOP_FINAL)"
	start=$$(date +%s)
	BANK_FINAL=$(ECO_BANK_FINAL) TOP_FINAL=$(ECO_TOP_FINAL) python3 scripts/check_vt.py | tee $(TARGETS_BUILD)/check_vt_eco.log
	echo "Vt check took $$(( $$(date +%s) - start )) s"

# Hold the 1.05 GHz grade to the same cap
check-vt-1050:
	@mkdir -p $(TARGETS_BUILD)
	echo "Vt check of the 1.05 GHz grade, $(ECO_1050_BANK_FINAL) and $(ECO_1050_TOP_FINAL)"
	start=$$(date +%s)
	BANK_FINAL=$(ECO_1050_BANK_FINAL) TOP_FINAL=$(ECO_1050_TOP_FINAL) python3 scripts/check_vt.py \
	  | tee $(TARGETS_BUILD)/check_vt_1050.log
	echo "Vt check took $$(( $$(date +%s) - start )) s"

# Hold the self-test revision to the same cap, with the grade's bank
check-vt-selftest:
	@mkdir -p $(TARGETS_BUILD)
	echo "Vt check of the self-test revision, $(ECO_1050_BANK_FINAL) and $(ECO_SELFTEST_TOP_FINAL)"
	start=$$(date +%s)
	BANK_FINAL=$(ECO_1050_BANK_FINAL) TOP_FINAL=$(ECO_SELFTEST_TOP_FINAL) python3 scripts/check_vt.py \
	  | tee $(TARGETS_BUILD)/check_vt_selftest.log
	echo "Vt check took $$(( $$(date +%s) - start )) s"

# Show that the Vt check fails a level whose every cell is SLVT: the base's bank, and the self-test revision's top
# beside the grade's bank
# An all-SLVT top holds about 14 % of the block's cells, so only the top's own share can fail there.
check-vt-bad: vt_bad_level = tl1_bank
check-vt-bad: vt_bad_items = tl1_bank/slvt_share block/slvt_share
check-vt-bad: vt_bad_folder = $(TARGETS_BUILD)/bad/vt
check-vt-bad: vt_bad_finals = BANK_FINAL=$(TARGETS_BUILD)/bad/vt/tl1_bank TOP_FINAL=$(TOP_FINAL)
check-vt-bad: vt_bad_source = $(BANK_FINAL)
check-vt-bad-selftest: vt_bad_level = tl1_top
check-vt-bad-selftest: vt_bad_items = tl1_top/slvt_share
check-vt-bad-selftest: vt_bad_folder = $(TARGETS_BUILD)/bad/vt_selftest
check-vt-bad-selftest: vt_bad_finals = BANK_FINAL=$(ECO_1050_BANK_FINAL) TOP_FINAL=$(TARGETS_BUILD)/bad/vt_selftest/tl1_top
check-vt-bad-selftest: vt_bad_source = $(ECO_SELFTEST_TOP_FINAL)
check-vt-bad check-vt-bad-selftest:
	@rm -rf $(vt_bad_folder)
	mkdir -p $(vt_bad_folder)/$(vt_bad_level)
	sed -E 's/^( *[A-Za-z0-9]+)_ASAP7_75t_(R|L) /\1_ASAP7_75t_SL /' $(vt_bad_source)/final.v \
	  > $(vt_bad_folder)/$(vt_bad_level)/final.v
	echo "Vt check with every cell of $(vt_bad_source)/final.v turned SLVT"
	if $(vt_bad_finals) python3 scripts/check_vt.py > $(vt_bad_folder)/check_vt.log 2>&1; then
	  echo "the Vt check passed an all-SLVT $(vt_bad_level)"
	  exit 1
	fi
	grep '^FAIL' $(vt_bad_folder)/check_vt.log
	for item in $(vt_bad_items); do
	  if ! grep -q "^FAIL  $$item:" $(vt_bad_folder)/check_vt.log; then
	    echo "the Vt check did not fail $$item on an all-SLVT $(vt_bad_level)"
	    exit 1
	  fi
	done
	echo "the Vt check failed the all-SLVT $(vt_bad_level), as it should"

# Hold each level's static drop to its share, and the drop that a bank cell sees to the whole 3 %
check-ir-share:
	@mkdir -p $(TARGETS_BUILD)
	start=$$(date +%s)
	BANK_IR=$(BANK_IR) TOP_IR=$(TOP_IR) TOP_FINAL=$(TOP_FINAL) python3 scripts/check_ir_share.py \
	  | tee $(TARGETS_BUILD)/check_ir_share.log
	echo "IR share check took $$(( $$(date +%s) - start )) s"

# Hold the ECO revision to the same shares
check-ir-share-eco:
	@mkdir -p $(TARGETS_BUILD)
	echo "IR share check of the ECO revision, $(ECO_BANK_IR) and $(ECO_TOP_IR)"
	start=$$(date +%s)
	BANK_IR=$(ECO_BANK_IR) TOP_IR=$(ECO_TOP_IR) TOP_FINAL=$(ECO_TOP_FINAL) python3 scripts/check_ir_share.py \
	  | tee $(TARGETS_BUILD)/check_ir_share_eco.log
	echo "IR share check took $$(( $$(date +%s) - start )) s"

# Hold the 1.05 GHz grade to the same shares
check-ir-share-1050:
	@mkdir -p $(TARGETS_BUILD)
	echo "IR share check of the 1.05 GHz grade, $(ECO_1050_BANK_IR) and $(ECO_1050_TOP_IR)"
	start=$$(date +%s)
	BANK_IR=$(ECO_1050_BANK_IR) TOP_IR=$(ECO_1050_TOP_IR) TOP_FINAL=$(ECO_1050_TOP_FINAL) python3 scripts/check_ir_share.py \
	  | tee $(TARGETS_BUILD)/check_ir_share_1050.log
	echo "IR share check took $$(( $$(date +%s) - start )) s"

# Hold the self-test revision to the same shares, with the grade's bank
check-ir-share-selftest:
	@mkdir -p $(TARGETS_BUILD)
	echo "IR share check of the self-test revision, $(ECO_1050_BANK_IR) and $(ECO_SELFTEST_TOP_IR)"
	start=$$(date +%s)
	BANK_IR=$(ECO_1050_BANK_IR) TOP_IR=$(ECO_SELFTEST_TOP_IR) TOP_FINAL=$(ECO_SELFTEST_TOP_FINAL) python3 scripts/check_ir_share.py \
	  | tee $(TARGETS_BUILD)/check_ir_share_selftest.log
	echo "IR share check took $$(( $$(date +%s) - start )) s"

# Show that the IR share check fails deeper drops, in the base and in the self-test revision
# One bank VDD node is lowered to 7.5 mV of drop (1.07 %), and the top's VSS node of u_bank0 is raised to 17 mV, which
# breaks the top's share and, with the bank's own drop, the 3 % of the whole.
check-ir-share-bad: ir_bad_folder = $(TARGETS_BUILD)/bad/ir
check-ir-share-bad: ir_bad_bank = $(BANK_IR)
check-ir-share-bad: ir_bad_top = $(TOP_IR)
check-ir-share-bad: ir_bad_final = $(TOP_FINAL)
check-ir-share-bad-selftest: ir_bad_folder = $(TARGETS_BUILD)/bad/ir_selftest
check-ir-share-bad-selftest: ir_bad_bank = $(ECO_1050_BANK_IR)
check-ir-share-bad-selftest: ir_bad_top = $(ECO_SELFTEST_TOP_IR)
check-ir-share-bad-selftest: ir_bad_final = $(ECO_SELFTEST_TOP_FINAL)
check-ir-share-bad check-ir-share-bad-selftest:
	@rm -rf $(ir_bad_folder)
	mkdir -p $(ir_bad_folder)/tl1_bank $(ir_bad_folder)/tl1_top
	echo "IR share check with deeper drops in $(ir_bad_bank) and $(ir_bad_top)"
	awk -F, -v OFS=, 'NR == 2 { $$6 = "0.692500" } { print }' $(ir_bad_bank)/VDD.voltage.csv \
	  > $(ir_bad_folder)/tl1_bank/VDD.voltage.csv
	awk -F, -v OFS=, '$$1 == "u_bank0" { $$6 = "0.017000" } { print }' $(ir_bad_top)/VSS.voltage.csv \
	  > $(ir_bad_folder)/tl1_top/VSS.voltage.csv
	ln -s $(abspath $(ir_bad_bank))/VSS.voltage.csv $(ir_bad_folder)/tl1_bank/VSS.voltage.csv
	ln -s $(abspath $(ir_bad_top))/VDD.voltage.csv $(ir_bad_folder)/tl1_top/VDD.voltage.csv
	if BANK_IR=$(ir_bad_folder)/tl1_bank TOP_IR=$(ir_bad_folder)/tl1_top TOP_FINAL=$(ir_bad_final) \
	    python3 scripts/check_ir_share.py > $(ir_bad_folder)/check_ir_share.log 2>&1; then
	  echo "the IR share check passed the deeper drops"
	  exit 1
	fi
	grep '^FAIL' $(ir_bad_folder)/check_ir_share.log
	for item in tl1_bank/VDD tl1_top/VSS combined/u_bank0/VSS; do
	  if ! grep -q "^FAIL  $$item:" $(ir_bad_folder)/check_ir_share.log; then
	    echo "the IR share check did not fail $$item on the deeper drops"
	    exit 1
	  fi
	done
	echo "the IR share check failed the deeper drops, as it should"

# Size the ECO of a revision from the layout that it starts from: setup at the slow corner and hold at the fast one,
# one timer session each
# The sessions are independent, so make -j4 runs all four at once, one thread each.
ECO_LEVELS := tl1_bank tl1_top
ECO_CORNERS := slow fast
ECO_SIZE_REVISION ?= 1050
ECO_STA = $(STA) -no_init -no_splash -threads 1 -exit
eco_size_start = $(eco_start_$(ECO_SIZE_REVISION))
eco_size_build = $(BUILD)/$(1)$(if $(filter-out base,$(eco_size_start)),_$(eco_size_start))

define eco_size_rule
eco-size-$(1)-$(2):
	@mkdir -p $(TARGETS_BUILD)/eco
	start=$$$$(date +%s)
	LEVEL=$(1) CORNER=$(2) FINAL_DIR=$$(call eco_size_build,$(1))/final BANK_VIEWS=$$(call eco_size_build,tl1_bank)/views \
	  CORE_PERIOD=$$(call revision_period,$(1)_$$(ECO_SIZE_REVISION)) FLOW_HOME=$(FLOW_HOME) \
	  CANDIDATES_FILE=$(TARGETS_BUILD)/eco/$(1)_$(2).candidates $(ECO_STA) scripts/eco_size.tcl \
	  | tee $(TARGETS_BUILD)/eco/$(1)_$(2).log
	echo "eco size of $(1) at the $(2) corner took $$$$(( $$$$(date +%s) - start )) s"
.PHONY: eco-size-$(1)-$(2)
endef
$(foreach level,$(ECO_LEVELS),$(foreach corner,$(ECO_CORNERS),$(eval $(call eco_size_rule,$(level),$(corner)))))

eco-size: $(foreach level,$(ECO_LEVELS),$(foreach corner,$(ECO_CORNERS),eco-size-$(level)-$(corner)))
	@grep -h '^eco size of .*candidates' $(foreach level,$(ECO_LEVELS),$(foreach corner,$(ECO_CORNERS),$(TARGETS_BUILD)/eco/$(level)_$(corner).log)) \
	  | tee $(TARGETS_BUILD)/eco/summary.txt
