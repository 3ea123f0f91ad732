# Layout stages

# Each stage reads the database of the one before and writes its own. A stage
# is redone when the content of its inputs changes, by a stamp per stage.

FLOW_COMMON := flow/scripts/common.tcl flow/scripts/checks.tcl $(PNR_HOOKS)
KIT_LEF_DIR := $(PLATFORM_DIR)/lef
KIT_GDS := $(foreach vt,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

BANK_DIR := $(BUILD)/bgu_bank
TOP_DIR := $(BUILD)/bgu

# The top starts from the partition's abstract after its clock tree, since the top's trunk is balanced against
# the partition's own tree delay; set BANK_ABSTRACT_STAGE=6_final once the partition is routed
BANK_ABSTRACT_STAGE ?= 4_1_cts

bgu_bank_env = DESIGN=bgu_bank BUILD_DIR=$(BANK_DIR) NETLIST=$(BANK_NETLIST) SDC=$(BANK_SDC) \
  SHIFT_SDC=constraints/bgu_bank.shift.sdc FLOW_HOME=$(FLOW_HOME) PNR_HOOKS=$(PNR_HOOKS)
bgu_env = DESIGN=bgu BUILD_DIR=$(TOP_DIR) NETLIST=$(TOP_NETLIST) SDC=$(TOP_SDC) \
  SHIFT_SDC=constraints/bgu.shift.sdc FLOW_HOME=$(FLOW_HOME) PNR_HOOKS=$(PNR_HOOKS) BANK_DIR=$(BANK_DIR)

# One stage: level, stage, script, inputs, which name every file that the stage reads, its constraints too
define layout_stage
$(BUILD)/$(1)/$(2).sha256: $(filter-out %=%,$(4)) FORCE
	@scripts/stamp $$@ $(4)

$(BUILD)/$(1)/$(2).odb: $(BUILD)/$(1)/$(2).sha256
	@echo "layout: $(1) $(2)"
	@mkdir -p $(BUILD)/$(1)/logs
	@$$($(1)_env) $$(PNR) flow/scripts/$(3).tcl > $(BUILD)/$(1)/logs/$(2).log 2>&1 || \
	  { grep -v '^read ' $(BUILD)/$(1)/logs/$(2).log | tail -n 30; exit 1; }
	@grep -E '^(check|scan|pins|outline|macro|clock|region|eco|[0-9]_[0-9a-z_]+):' $(BUILD)/$(1)/logs/$(2).log || true
endef

# Partition
BANK_SETUP := flow/bgu_bank/setup.tcl
$(eval $(call layout_stage,bgu_bank,2_1_floorplan,floorplan,\
  $(BANK_NETLIST) $(BANK_SDC) $(FLOW_COMMON) flow/scripts/floorplan.tcl flow/scripts/dft.tcl \
  $(BANK_SETUP) flow/bgu_bank/floorplan.tcl flow/bgu_bank/pdn.tcl flow/bgu_bank/pins.tcl))
$(eval $(call layout_stage,bgu_bank,2_2_scan,scan_swap,\
  $(BANK_DIR)/2_1_floorplan.odb $(FLOW_COMMON) flow/scripts/dft.tcl flow/scripts/scan_swap.tcl $(BANK_SETUP) $(BANK_SDC)))
$(eval $(call layout_stage,bgu_bank,3_1_gplace,global_place,\
  $(BANK_DIR)/2_2_scan.odb $(FLOW_COMMON) flow/scripts/dft.tcl flow/scripts/global_place.tcl \
  flow/bgu_bank/scan.tcl flow/bgu_bank/regions.tcl $(BANK_SETUP) $(BANK_SDC)))
$(eval $(call layout_stage,bgu_bank,3_2_place,place,\
  $(BANK_DIR)/3_1_gplace.odb $(FLOW_COMMON) flow/scripts/place.tcl $(BANK_SETUP) $(BANK_SDC)))
$(eval $(call layout_stage,bgu_bank,4_1_cts,cts,\
  $(BANK_DIR)/3_2_place.odb $(FLOW_COMMON) flow/scripts/cts.tcl flow/scripts/clock_lib.tcl \
  flow/bgu_bank/clock.tcl $(BANK_SETUP) $(BANK_SDC)))
$(eval $(call layout_stage,bgu_bank,4_2_shift,shift_hold,\
  $(BANK_DIR)/4_1_cts.odb $(FLOW_COMMON) flow/scripts/shift_hold.tcl $(BANK_SETUP) $(BANK_SDC) \
  constraints/bgu_bank.shift.sdc))
$(eval $(call layout_stage,bgu_bank,5_route,route,\
  $(BANK_DIR)/4_2_shift.odb $(FLOW_COMMON) flow/scripts/route.tcl $(BANK_SETUP) $(BANK_SDC)))
$(eval $(call layout_stage,bgu_bank,5_eco,eco,\
  $(BANK_DIR)/5_route.odb $(FLOW_COMMON) flow/scripts/eco_lib.tcl flow/scripts/clock_lib.tcl flow/scripts/eco.tcl $(BANK_SETUP) $(BANK_SDC)))
$(eval $(call layout_stage,bgu_bank,5_eco_shift,eco_shift,\
  $(BANK_DIR)/5_eco.odb $(FLOW_COMMON) flow/scripts/eco_lib.tcl flow/scripts/eco_judge.tcl flow/scripts/eco_shift.tcl $(BANK_SETUP) $(BANK_SDC) \
  constraints/bgu_bank.shift.sdc))
$(eval $(call layout_stage,bgu_bank,6_final,finish,\
  $(BANK_DIR)/5_eco_shift.odb $(FLOW_COMMON) flow/scripts/finish.tcl $(BANK_SETUP) $(BANK_SDC)))

# Partition views, one session a corner
$(BANK_DIR)/views.sha256: $(BANK_DIR)/$(BANK_ABSTRACT_STAGE).odb FORCE
	@scripts/stamp $@ $< $(BANK_SDC) flow/scripts/abstract.tcl $(FLOW_COMMON) $(BANK_SETUP)

$(BANK_DIR)/views/bgu_bank.lef: $(BANK_DIR)/views.sha256
	@echo "layout: bgu_bank views from $(BANK_ABSTRACT_STAGE)"
	@mkdir -p $(BANK_DIR)/logs
	@for corner in slow typical fast; do \
	  $(bgu_bank_env) ABSTRACT_STAGE=$(BANK_ABSTRACT_STAGE) ABSTRACT_CORNER=$$corner \
	    $(PNR) flow/scripts/abstract.tcl > $(BANK_DIR)/logs/views_$$corner.log 2>&1 || \
	    { tail -n 30 $(BANK_DIR)/logs/views_$$corner.log; exit 1; }; \
	done

# The timing views are written with the LEF
$(BANK_DIR)/views/bgu_bank.slow.lib $(BANK_DIR)/views/bgu_bank.typical.lib $(BANK_DIR)/views/bgu_bank.fast.lib: \
  $(BANK_DIR)/views/bgu_bank.lef ;

# The reference of the partition's port budgets, for the top's budget ECO
$(BANK_DIR)/views/bgu_bank.reference.tcl: $(BANK_DIR)/views/bgu_bank.lef flow/scripts/partition_reference.tcl
	@echo "layout: bgu_bank budget reference from $(BANK_ABSTRACT_STAGE)"
	@$(bgu_bank_env) ABSTRACT_STAGE=$(BANK_ABSTRACT_STAGE) \
	  $(PNR) flow/scripts/partition_reference.tcl > $(BANK_DIR)/logs/reference.log 2>&1 || \
	  { tail -n 30 $(BANK_DIR)/logs/reference.log; exit 1; }
	@grep '^reference:' $(BANK_DIR)/logs/reference.log

# Top
TOP_SETUP := flow/bgu/setup.tcl
# Every top stage reads the partition's views and the top's constraints
TOP_VIEW_LIBS := $(foreach corner,slow typical fast,$(BANK_DIR)/views/bgu_bank.$(corner).lib)
TOP_VIEWS := $(BANK_DIR)/views/bgu_bank.lef $(TOP_VIEW_LIBS)
$(eval $(call layout_stage,bgu,2_1_floorplan,floorplan,\
  $(TOP_NETLIST) $(TOP_SDC) $(FLOW_COMMON) flow/scripts/floorplan.tcl flow/scripts/dft.tcl $(BANK_DIR)/views/bgu_bank.lef \
  $(BANK_DIR)/views/bgu_bank.slow.lib $(BANK_DIR)/views/bgu_bank.fast.lib \
  $(TOP_SETUP) $(TOP_VIEW_LIBS) flow/bgu/floorplan.tcl flow/bgu/pdn.tcl flow/bgu/pins.tcl))
$(eval $(call layout_stage,bgu,2_2_scan,scan_swap,\
  $(TOP_DIR)/2_1_floorplan.odb $(FLOW_COMMON) flow/scripts/dft.tcl flow/scripts/scan_swap.tcl $(TOP_SETUP) $(TOP_SDC) $(TOP_VIEWS)))
$(eval $(call layout_stage,bgu,3_1_gplace,global_place,\
  $(TOP_DIR)/2_2_scan.odb $(FLOW_COMMON) flow/scripts/dft.tcl flow/scripts/global_place.tcl \
  flow/bgu/scan.tcl $(TOP_SETUP) $(TOP_SDC) $(TOP_VIEWS)))
$(eval $(call layout_stage,bgu,3_2_place,place,\
  $(TOP_DIR)/3_1_gplace.odb $(FLOW_COMMON) flow/scripts/place.tcl $(TOP_SETUP) $(TOP_SDC) $(TOP_VIEWS)))
$(eval $(call layout_stage,bgu,4_1_cts,cts,\
  $(TOP_DIR)/3_2_place.odb $(FLOW_COMMON) flow/scripts/cts.tcl flow/scripts/clock_lib.tcl \
  flow/bgu/clock.tcl $(TOP_SETUP) $(TOP_SDC) $(TOP_VIEWS)))
$(eval $(call layout_stage,bgu,4_2_shift,shift_hold,\
  $(TOP_DIR)/4_1_cts.odb $(FLOW_COMMON) flow/scripts/shift_hold.tcl $(TOP_SETUP) $(TOP_SDC) $(TOP_VIEWS) \
  constraints/bgu.shift.sdc))
$(eval $(call layout_stage,bgu,5_route,route,\
  $(TOP_DIR)/4_2_shift.odb $(FLOW_COMMON) flow/scripts/route.tcl $(TOP_SETUP) $(TOP_SDC) $(TOP_VIEWS)))
$(eval $(call layout_stage,bgu,5_eco,eco_budgets,\
  $(TOP_DIR)/5_route.odb $(FLOW_COMMON) flow/scripts/eco_lib.tcl flow/scripts/clock_lib.tcl flow/scripts/eco.tcl \
  flow/scripts/eco_budgets.tcl $(BANK_DIR)/views/bgu_bank.reference.tcl $(TOP_SETUP) $(TOP_SDC) $(TOP_VIEWS)))
$(eval $(call layout_stage,bgu,5_eco_shift,eco_shift,\
  $(TOP_DIR)/5_eco.odb $(FLOW_COMMON) flow/scripts/eco_lib.tcl flow/scripts/eco_judge.tcl flow/scripts/eco_shift.tcl $(TOP_SETUP) $(TOP_SDC) $(TOP_VIEWS) \
  constraints/bgu.shift.sdc))
$(eval $(call layout_stage,bgu,6_final,finish,\
  $(TOP_DIR)/5_eco_shift.odb $(FLOW_COMMON) flow/scripts/finish.tcl $(TOP_SETUP) $(TOP_SDC) $(TOP_VIEWS)))

# GDS, merged with the kit's cells and the partition's GDS
$(BANK_DIR)/final/bgu_bank.gds: $(BANK_DIR)/6_final.odb flow/scripts/def2gds.py
	@echo "layout: bgu_bank GDS"
	@FLOW_HOME=$(FLOW_HOME) klayout -zz -rd def=$(BANK_DIR)/final/bgu_bank.def -rd out=$@ \
	  -rd lefs="$(KIT_LEFS) $(BANK_MACROS:%=$(KIT_LEF_DIR)/%.lef)" -rd gds="$(KIT_GDS)" -rd empty="fake*" \
	  -r flow/scripts/def2gds.py > $(BANK_DIR)/logs/gds.log 2>&1 || { tail -n 20 $(BANK_DIR)/logs/gds.log; exit 1; }

$(TOP_DIR)/final/bgu.gds: $(TOP_DIR)/6_final.odb $(BANK_DIR)/final/bgu_bank.gds flow/scripts/def2gds.py
	@echo "layout: bgu GDS"
	@FLOW_HOME=$(FLOW_HOME) klayout -zz -rd def=$(TOP_DIR)/final/bgu.def -rd out=$@ \
	  -rd lefs="$(KIT_LEFS) $(TOP_MACROS:%=$(KIT_LEF_DIR)/%.lef) $(BANK_DIR)/views/bgu_bank.lef" \
	  -rd gds="$(KIT_GDS) $(BANK_DIR)/final/bgu_bank.gds" -rd empty="fake*" \
	  -r flow/scripts/def2gds.py > $(TOP_DIR)/logs/gds.log 2>&1 || { tail -n 20 $(TOP_DIR)/logs/gds.log; exit 1; }

# Pictures of a placed level
picture_lefs = $(BANK_MACROS:%=$(KIT_LEF_DIR)/%.lef) $(TOP_MACROS:%=$(KIT_LEF_DIR)/%.lef) $(BANK_DIR)/views/bgu_bank.lef

$(BUILD)/%/picture.png: $(BUILD)/%/3_2_place.odb flow/scripts/picture.tcl
	@echo "layout: picture of $*"
	@$($*_env) DB=$(BUILD)/$*/3_2_place.odb OUT=$(BUILD)/$*/3_2_place.def $(PNR) flow/scripts/write_def.tcl \
	  > $(BUILD)/$*/logs/picture_def.log 2>&1
	@QT_QPA_PLATFORM=offscreen XDG_RUNTIME_DIR=$(abspath $(BUILD))/xdg FLOW_HOME=$(FLOW_HOME) \
	  PICTURE_LEFS="$(picture_lefs)" PICTURE_DEF=$(BUILD)/$*/3_2_place.def PICTURE_PNG=$(abspath $(BUILD))/$*/picture_full.png \
	  openroad -gui -no_init -exit flow/scripts/picture.tcl > $(BUILD)/$*/logs/picture.log 2>&1
	@convert $(BUILD)/$*/picture_full.png -resize $(PICTURE_WIDTH)x -colors 32 PNG8:$@
PICTURE_WIDTH ?= 480

# Picture of a level's final GDS, on M2 to M4 only
#
# The supply straps of M5 to M7 cover the partitions in the picture, while M2 to M4 show the macros, the cell
# rows, the spine and the channels.
define gds_picture
$(BUILD)/$(1)/final/picture.png: $(BUILD)/$(1)/final/$(1).gds scripts/gds_picture.py
	@echo "layout: picture of the $(1) GDS"
	@QT_QPA_PLATFORM=offscreen klayout -zz -rd gds=$$< -rd lyp=$(PLATFORM_DIR)/KLayout/asap7.lyp \
	  -rd layers="M2 M3 M4" -rd out=$$@ -rd width=$(PICTURE_WIDTH) -r scripts/gds_picture.py \
	  > $(BUILD)/$(1)/logs/gds_picture.log 2>&1 || { tail -n 20 $(BUILD)/$(1)/logs/gds_picture.log; exit 1; }
endef
$(foreach level,bgu_bank bgu,$(eval $(call gds_picture,$(level))))

# Drop map of a level from the voltage files of its sign-off's IR check
drop_map_lefs = $(wildcard $(BANK_MACROS:%=$(KIT_LEF_DIR)/%.lef) $(TOP_MACROS:%=$(KIT_LEF_DIR)/%.lef) $(BANK_DIR)/views/bgu_bank.lef)
drop_map_bin_bgu_bank := 1
drop_map_bin_bgu := 2
$(BUILD)/%/drop_map.png: $(BUILD)/signoff/%/ir/VDD.voltage.csv $(BUILD)/signoff/%/ir/VSS.voltage.csv scripts/drop_map.py
	@echo "layout: drop map of $*"
	@scripts/drop_map.py --vdd $(word 1,$^) --vss $(word 2,$^) --limits signoff/$*.limits.toml \
	  --def $(BUILD)/$*/final/$*.def $(addprefix --lef ,$(drop_map_lefs)) --bin $(drop_map_bin_$*) -o $@

.PHONY: bank-gplace bank-place bank-route bank-final top-place top-route top-final check-floorplan
bank-gplace: $(BANK_DIR)/3_1_gplace.odb
bank-place: $(BANK_DIR)/3_2_place.odb
bank-route: $(BANK_DIR)/5_route.odb
bank-final: $(BANK_DIR)/final/bgu_bank.gds
top-place: $(TOP_DIR)/3_2_place.odb
top-route: $(TOP_DIR)/5_route.odb
top-final: $(TOP_DIR)/final/bgu.gds

# Floorplan and scan target check of a placed level (LEVEL=bgu_bank or bgu, STAGE as in the build folder).
# CHECK_ITEMS=layout judges every item but the partition's utilization, CHECK_ITEMS=utilization only that;
# CHECK_DB names another database, such as a faulty copy.
LEVEL ?= bgu_bank
STAGE ?= 3_1_gplace
CHECK_ITEMS ?= layout
CHECK_DB ?= $(BUILD)/$(LEVEL)/$(STAGE).odb
check-floorplan: $(CHECK_DB)
	@echo "check: floorplan and scan targets of $(LEVEL) at $(STAGE), $(CHECK_ITEMS) items, $(CHECK_DB)"
	@mkdir -p $(BUILD)/$(LEVEL)/logs
	@status=0; $($(LEVEL)_env) CHECK_DB=$(CHECK_DB) CHECK_ITEMS=$(CHECK_ITEMS) \
	  $(PNR) scripts/check_floorplan.tcl > $(BUILD)/$(LEVEL)/logs/check_floorplan_$(CHECK_ITEMS).log 2>&1 || status=$$?; \
	  grep -E '^(PASS|FAIL|      |floorplan check)' $(BUILD)/$(LEVEL)/logs/check_floorplan_$(CHECK_ITEMS).log; exit $$status

# A copy of a placed partition with one fault (FAULT, FAULT_IN, FAULT_OUT), for tests/check/floorplan_fault.sh
.PHONY: floorplan-fault-db
floorplan-fault-db: $(FAULT_IN) tests/check/floorplan_fault.tcl
	@mkdir -p $(dir $(FAULT_OUT))
	@$(bgu_bank_env) FAULT=$(FAULT) DB_IN=$(FAULT_IN) DB_OUT=$(FAULT_OUT) $(PNR) tests/check/floorplan_fault.tcl \
	  > $(FAULT_OUT:.odb=.fault.log) 2>&1 || { tail -n 20 $(FAULT_OUT:.odb=.fault.log); exit 1; }
	@grep '^fault:' $(FAULT_OUT:.odb=.fault.log)

# Feed points of the top's supplies, for the sign-off's power sources
$(TOP_DIR)/power_sources.toml: $(TOP_DIR)/2_1_floorplan.odb flow/scripts/power_sources.tcl
	@$(bgu_env) SOURCES_OUT=$@ $(PNR) flow/scripts/power_sources.tcl > $(TOP_DIR)/logs/power_sources.log 2>&1 || \
	  { tail -n 20 $(TOP_DIR)/logs/power_sources.log; exit 1; }
	@grep '^power:' $(TOP_DIR)/logs/power_sources.log

# Project measurements: layout figures of each level, then flat timing and clock across both levels
MEASURE_STAGE ?= 6_final
.PHONY: measure measure-flat
measure: $(BANK_DIR)/$(MEASURE_STAGE).odb $(TOP_DIR)/$(MEASURE_STAGE).odb
	@for level in bgu_bank bgu; do \
	  echo "measure: layout of $$level at $(MEASURE_STAGE)"; \
	  if [ $$level = bgu ]; then env="$(bgu_env)"; else env="$(bgu_bank_env)"; fi; \
	  status=0; env $$env MEASURE_DB=$(BUILD)/$$level/$(MEASURE_STAGE).odb $(PNR) scripts/measure_layout.tcl \
	    > $(BUILD)/$$level/logs/measure_layout.log 2>&1 || status=$$?; \
	  grep -E '^(FIGURE|MISS)' $(BUILD)/$$level/logs/measure_layout.log; [ $$status = 0 ] || exit $$status; \
	done

measure-flat: $(BANK_DIR)/6_final.odb $(TOP_DIR)/6_final.odb
	@mkdir -p $(BUILD)/flat
	@status=0; for mode in func shift; do for corner in slow fast; do \
	  echo "measure: flat timing, $$mode mode, $$corner corner"; \
	  $(bgu_env) CORNER=$$corner SDC=constraints/bgu.$$mode.sdc $(PNR) scripts/top_reference.tcl \
	    > $(BUILD)/flat/$${mode}_$$corner.reference.log 2>&1 || status=1; \
	  references="$$(awk '/^REFERENCE / {print $$2, $$3}' $(BUILD)/flat/$${mode}_$$corner.reference.log | tr '\n' ' ')"; \
	  [ -n "$$references" ] || { echo "MISS  no port reference from the top"; status=1; }; \
	  FLOW_HOME=$(FLOW_HOME) CORNER=$$corner MODE=$$mode SDC=constraints/bgu.$$mode.sdc BANK_FINAL=$(BANK_DIR)/final \
	    TOP_FINAL=$(TOP_DIR)/final REPORT_PREFIX=$(BUILD)/flat/$${mode}_$$corner TOP_REFERENCES="$$references" \
	    $(PNR) scripts/measure_flat.tcl > $(BUILD)/flat/$${mode}_$$corner.log 2>&1 || status=1; \
	  grep -E '^(FIGURE|MISS|      )' $(BUILD)/flat/$${mode}_$$corner.log || \
	    { tail -n 20 $(BUILD)/flat/$${mode}_$$corner.log; status=1; }; \
	done; done; exit $$status
