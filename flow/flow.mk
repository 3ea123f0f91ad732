# Layout stages

# Each stage reads the database of the one before and writes its own. A stage
# is redone when the content of its inputs changes, by a stamp per stage.

FLOW_COMMON := flow/scripts/common.tcl flow/scripts/checks.tcl

BANK_DIR := $(BUILD)/bgu_bank
TOP_DIR := $(BUILD)/bgu

bank_env = DESIGN=bgu_bank BUILD_DIR=$(BANK_DIR) NETLIST=$(BANK_NETLIST) SDC=$(BANK_SDC) \
  SHIFT_SDC=constraints/bgu_bank.shift.sdc FLOW_HOME=$(FLOW_HOME) PNR_HOOKS=$(PNR_HOOKS)
top_env = DESIGN=bgu BUILD_DIR=$(TOP_DIR) NETLIST=$(TOP_NETLIST) SDC=$(TOP_SDC) \
  SHIFT_SDC=constraints/bgu.shift.sdc FLOW_HOME=$(FLOW_HOME) PNR_HOOKS=$(PNR_HOOKS) BANK_DIR=$(BANK_DIR)

# One stage: level, stage, script, inputs
define layout_stage
$(BUILD)/$(1)/$(2).sha256: $(filter-out %=%,$(4)) FORCE
	@scripts/stamp $$@ $(4)

$(BUILD)/$(1)/$(2).odb: $(BUILD)/$(1)/$(2).sha256
	@echo "layout: $(1) $(2)"
	@mkdir -p $(BUILD)/$(1)/logs
	@$$($(1)_env) $$(PNR) flow/scripts/$(3).tcl > $(BUILD)/$(1)/logs/$(2).log 2>&1 || \
	  { grep -v '^read ' $(BUILD)/$(1)/logs/$(2).log | tail -n 30; exit 1; }
	@grep -E '^(check|scan|pins|outline|macro|[0-9]_[0-9a-z_]+):' $(BUILD)/$(1)/logs/$(2).log || true
endef

bgu_bank_env = $(bank_env)
bgu_env = $(top_env)

# Partition
$(eval $(call layout_stage,bgu_bank,2_1_floorplan,floorplan,\
  $(BANK_NETLIST) $(BANK_SDC) $(FLOW_COMMON) flow/scripts/floorplan.tcl \
  flow/bgu_bank/setup.tcl flow/bgu_bank/floorplan.tcl flow/bgu_bank/pdn.tcl flow/bgu_bank/pins.tcl))
$(eval $(call layout_stage,bgu_bank,2_2_scan,scan_swap,\
  $(BANK_DIR)/2_1_floorplan.odb $(FLOW_COMMON) flow/scripts/dft.tcl flow/scripts/scan_swap.tcl flow/bgu_bank/setup.tcl))
$(eval $(call layout_stage,bgu_bank,3_1_gplace,global_place,\
  $(BANK_DIR)/2_2_scan.odb $(FLOW_COMMON) flow/scripts/dft.tcl flow/scripts/global_place.tcl flow/bgu_bank/setup.tcl))
$(eval $(call layout_stage,bgu_bank,3_2_place,place,\
  $(BANK_DIR)/3_1_gplace.odb $(FLOW_COMMON) flow/scripts/place.tcl flow/bgu_bank/setup.tcl))

.PHONY: bank-gplace bank-place
bank-gplace: $(BANK_DIR)/3_1_gplace.odb
bank-place: $(BANK_DIR)/3_2_place.odb

# Floorplan and scan target check of the placed partition
.PHONY: check-floorplan
check-floorplan: $(BANK_DIR)/3_1_gplace.odb
	@echo "check: floorplan and scan targets of bgu_bank"
	@DESIGN=bgu_bank BUILD_DIR=$(BANK_DIR) CHECK_DB=$(BANK_DIR)/3_1_gplace.odb FLOW_HOME=$(FLOW_HOME) \
	  $(PNR) scripts/check_floorplan.tcl > $(BANK_DIR)/logs/check_floorplan.log 2>&1; status=$$?; \
	  grep -E '^(PASS|FAIL|      |floorplan check)' $(BANK_DIR)/logs/check_floorplan.log; exit $$status
