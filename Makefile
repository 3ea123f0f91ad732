# Verdigris-BGU build

SHELL := /bin/bash
.SHELLFLAGS := -eu -o pipefail -c
.DEFAULT_GOAL := synth
.DELETE_ON_ERROR:

# The layouts repeat exactly only at one thread count: every recorded layout and sign-off ran at 8
THREADS ?= 8
# Chosen at the first synthesis, see runs/first_synthesis.rst
MUL_COLUMNS ?= 4
BUILD := build
FLOW_HOME ?= /opt/orfs/flow

include tools/tools.mk
include tools/sim.mk

# Kit
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
VT_TAGS := L R SL
slow_libs = $(foreach vt,$(VT_TAGS),\
  $(LIB_DIR)/asap7sc7p5t_AO_$(vt)VT_SS_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)VT_SS_nldm_220122.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_OA_$(vt)VT_SS_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)VT_SS_nldm_220123.lib \
  $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)VT_SS_nldm_211120.lib.gz)
SLOW_LIBS := $(slow_libs)
KIT_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)

# Flops without a scan twin, flops with an asynchronous set or clear, and the scan flops themselves, which the
# flow swaps in after the floorplan. The small and fractional drives stay out as in the platform.
DONT_USE_CELLS := DFFHQx4* DFFLQx4* DFFASRHQN* SDF* *x1p*_ASAP7* *xp*_ASAP7*
export DONT_USE_CELLS

# Levels
BANK_MACROS := fakeram_256x128 fakeregfile_128x64
TOP_MACROS := fakeram_256x64
# Take each level's RTL from its design description, which sign-off reads too
design_files = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1))
BANK_RTL := $(call design_files,designs/bgu_bank.json)
TOP_RTL := $(call design_files,designs/bgu.json)
BANK_SDC := constraints/bgu_bank.func.sdc
TOP_SDC := constraints/bgu.func.sdc

BANK_SYNTH_DIR := $(BUILD)/bgu_bank/synth
TOP_SYNTH_DIR := $(BUILD)/bgu/synth
BANK_NETLIST := $(BANK_SYNTH_DIR)/bgu_bank.v
TOP_NETLIST := $(TOP_SYNTH_DIR)/bgu.v

.PHONY: all synth place signoff views test ci clean equivalence FORCE
FORCE:

all: synth

# Synthesis

synth: $(BANK_NETLIST) $(TOP_NETLIST)

$(BANK_SYNTH_DIR)/inputs.sha256: FORCE
	@scripts/stamp $@ MUL_COLUMNS=$(MUL_COLUMNS) DONT_USE_CELLS="$(DONT_USE_CELLS)" \
	  $(BANK_RTL) $(BANK_SDC) tools/synth.tcl

$(TOP_SYNTH_DIR)/inputs.sha256: FORCE
	@scripts/stamp $@ DONT_USE_CELLS="$(DONT_USE_CELLS)" $(TOP_RTL) $(TOP_SDC) tools/synth.tcl

$(BANK_NETLIST): $(BANK_SYNTH_DIR)/inputs.sha256
	@echo "synthesis: bgu_bank, MUL_COLUMNS=$(MUL_COLUMNS)"
	@rm -rf $(BANK_SYNTH_DIR)/stages $(BANK_SYNTH_DIR)/summary.txt
	@SYNTH_TOP=bgu_bank SYNTH_OUT=$(BANK_SYNTH_DIR) SYNTH_SDC=$(BANK_SDC) \
	SYNTH_LIBS="$(SLOW_LIBS) $(BANK_MACROS:%=$(LIB_DIR)/%.lib)" \
	SYNTH_LEFS="$(KIT_LEFS) $(BANK_MACROS:%=$(PLATFORM_DIR)/lef/%.lef)" \
	SYNTH_RTL="$(BANK_RTL)" SYNTH_PARAMETERS="MUL_COLUMNS=$(MUL_COLUMNS)" SYNTH_BLACKBOXES="" THREADS=$(THREADS) \
	  $(SYNTH) > $(BANK_SYNTH_DIR)/synth.log 2>&1 || { tail -n 30 $(BANK_SYNTH_DIR)/synth.log; exit 1; }
	@scripts/cell_report.py $@ --top bgu_bank $(addprefix --lib ,$(SLOW_LIBS)) \
	  $(addprefix --macro ,$(BANK_MACROS)) --out $(BANK_SYNTH_DIR)/summary.txt

# The partition as a timing model of its port budgets, so that the spine is built for its own share of each hop.
# Its test ports stay untimed, because the flow stitches the chains anew through the spine.
BANK_BUDGET_LIB := $(BANK_SYNTH_DIR)/bgu_bank.budget.lib

$(BANK_BUDGET_LIB): $(BANK_NETLIST) signoff/bgu_bank.toml signoff/bgu_bank.limits.toml scripts/budget_lib.py
	@scripts/budget_lib.py $(BANK_NETLIST) --top bgu_bank --config signoff/bgu_bank.toml \
	  --untimed 'scan_*' --untimed test_mode -o $@

$(TOP_NETLIST): $(TOP_SYNTH_DIR)/inputs.sha256 $(BANK_BUDGET_LIB)
	@echo "synthesis: bgu, bgu_bank as its budget model"
	@rm -rf $(TOP_SYNTH_DIR)/stages $(TOP_SYNTH_DIR)/summary.txt
	@SYNTH_TOP=bgu SYNTH_OUT=$(TOP_SYNTH_DIR) SYNTH_SDC=$(TOP_SDC) \
	SYNTH_LIBS="$(SLOW_LIBS) $(TOP_MACROS:%=$(LIB_DIR)/%.lib) $(BANK_BUDGET_LIB)" \
	SYNTH_LEFS="$(KIT_LEFS) $(TOP_MACROS:%=$(PLATFORM_DIR)/lef/%.lef)" \
	SYNTH_RTL="$(TOP_RTL)" SYNTH_PARAMETERS="" SYNTH_BLACKBOXES="" THREADS=$(THREADS) \
	  $(SYNTH) > $(TOP_SYNTH_DIR)/synth.log 2>&1 || { tail -n 30 $(TOP_SYNTH_DIR)/synth.log; exit 1; }
	@scripts/cell_report.py $@ --top bgu $(addprefix --lib ,$(SLOW_LIBS)) \
	  $(addprefix --macro ,$(TOP_MACROS) bgu_bank) --out $(TOP_SYNTH_DIR)/summary.txt

# Layout, by the physical flow's stage rules

include flow/flow.mk

place: bank-place top-place

# Equivalence of the partition after global placement, the last netlist of the CI flow

BANK_PLACED_NETLIST := $(BANK_DIR)/3_1_gplace.v
BANK_LEC_DIR := $(BANK_DIR)/equivalence

$(BANK_LEC_DIR)/inputs.sha256: FORCE
	@scripts/stamp $@ MUL_COLUMNS=$(MUL_COLUMNS) $(BANK_RTL) tools/equivalence.sh tools/equivalence.yaml.in

$(BANK_LEC_DIR)/pass: $(BANK_DIR)/3_1_gplace.odb $(BANK_LEC_DIR)/inputs.sha256
	@rm -f $@
	@THREADS=$(THREADS) LEC_BUDGET=600 LEC_PARAMETERS="MUL_COLUMNS=$(MUL_COLUMNS)" \
	LEC_LIBS="$(SLOW_LIBS) $(BANK_MACROS:%=$(LIB_DIR)/%.lib)" \
	  $(LEC) bgu_bank $(BANK_PLACED_NETLIST) $(BANK_SYNTH_DIR)/stages $(BANK_LEC_DIR) -- $(BANK_RTL)
	@touch $@

.PHONY: equivalence
equivalence: $(BANK_LEC_DIR)/pass

# Hand-off views of both levels, from the routed databases

VIEW_DIR := $(BUILD)/views

$(TOP_DIR)/views/bgu.lef: $(TOP_DIR)/6_final.odb
	@echo "layout: bgu views from 6_final"
	@for corner in slow typical fast; do \
	  $(bgu_env) ABSTRACT_STAGE=6_final ABSTRACT_CORNER=$$corner \
	    $(PNR) flow/scripts/abstract.tcl > $(TOP_DIR)/logs/views_$$corner.log 2>&1 || \
	    { tail -n 30 $(TOP_DIR)/logs/views_$$corner.log; exit 1; }; \
	done

views:
	@$(MAKE) --no-print-directory BANK_ABSTRACT_STAGE=6_final bank-final top-final $(TOP_DIR)/views/bgu.lef
	@for level in bgu_bank bgu; do \
	  mkdir -p $(VIEW_DIR)/$$level; \
	  cp $(BUILD)/$$level/final/$$level.gds $(BUILD)/$$level/final/$$level.v $(BUILD)/$$level/final/$$level.spef \
	     $(BUILD)/$$level/views/$$level.lef $(BUILD)/$$level/views/$$level.slow.lib \
	     $(BUILD)/$$level/views/$$level.typical.lib $(BUILD)/$$level/views/$$level.fast.lib \
	     $(VIEW_DIR)/$$level/; \
	  cp constraints/$$level.func.sdc constraints/$$level.shift.sdc $(VIEW_DIR)/$$level/; \
	  echo "views: $(VIEW_DIR)/$$level"; \
	done
	@cp $(BUILD)/bgu_bank/views/bgu_bank.pins.csv signoff/bgu_bank.toml $(VIEW_DIR)/bgu_bank/
	@if [ -d $(BUILD)/flat ]; then mkdir -p $(VIEW_DIR)/flat && cp $(BUILD)/flat/*.rpt $(BUILD)/flat/*.log $(VIEW_DIR)/flat/; \
	  echo "views: $(VIEW_DIR)/flat"; else echo "views: no flat timing reports, run make measure-flat"; fi

# Feed points of the top, from its floorplan into its sign-off configuration

.PHONY: power-sources
power-sources: $(TOP_DIR)/power_sources.toml
	@cp $< signoff/bgu.power.toml
	@echo "power: signoff/bgu.power.toml from $<"

# Sign-off of every level, from the RTL to GDS

PROJECT_CHECKS += check-floorplan-bgu_bank check-utilization-bgu_bank check-floorplan-bgu check-floorplan-fault
PROJECT_CHECKS += measure measure-flat xcheck
PROJECT_CHECKS += scan-shift-bgu_bank scan-shift-bgu scan-shift-fault

.PHONY: check-floorplan-bgu_bank check-utilization-bgu_bank check-floorplan-bgu check-floorplan-fault
.PHONY: signoff-bgu_bank signoff-bgu
check-floorplan-bgu_bank:
	@$(MAKE) --no-print-directory check-floorplan LEVEL=bgu_bank STAGE=6_final BANK_ABSTRACT_STAGE=6_final CHECK_ITEMS=layout
check-utilization-bgu_bank:
	@$(MAKE) --no-print-directory check-floorplan LEVEL=bgu_bank STAGE=6_final BANK_ABSTRACT_STAGE=6_final \
	  CHECK_ITEMS=utilization
check-floorplan-bgu:
	@$(MAKE) --no-print-directory check-floorplan LEVEL=bgu STAGE=6_final BANK_ABSTRACT_STAGE=6_final

# SIGNOFF_FLAGS=--record renews runs/signoff.csv from the run
SIGNOFF_FLAGS ?=

signoff-bgu_bank:
	signoff run -j $(THREADS) signoff/bgu_bank.toml $(SIGNOFF_FLAGS)
signoff-bgu:
	signoff run -j $(THREADS) signoff/bgu.toml $(SIGNOFF_FLAGS)

signoff:
	@$(MAKE) --no-print-directory BANK_ABSTRACT_STAGE=6_final synth bank-final top-final power-sources
	@BANK_ABSTRACT_STAGE=6_final SCAN_STAGE=6_final CHECK_LOG_DIR=$(BUILD)/checks/signoff \
	  scripts/run_checks.sh signoff-bgu_bank signoff-bgu $(PROJECT_CHECKS)

# Continuous integration

.PHONY: bench-bgu_bank bench-bgu early-bgu_bank early-bgu check-gplace-bgu_bank check-gplace-utilization-bgu_bank
bench-bgu_bank:
	signoff run -j $(THREADS) signoff/bgu_bank.toml --only lock,design,bench,coverage,mutants
bench-bgu:
	signoff run -j $(THREADS) signoff/bgu.toml --only lock,design,bench,coverage,mutants
check-gplace-bgu_bank:
	@$(MAKE) --no-print-directory check-floorplan LEVEL=bgu_bank STAGE=3_1_gplace CHECK_ITEMS=layout
check-gplace-utilization-bgu_bank:
	@$(MAKE) --no-print-directory check-floorplan LEVEL=bgu_bank STAGE=3_1_gplace CHECK_ITEMS=utilization

# The floorplan check on copies of the placed partition with one fault each, which it must fail and which
# the check runner must count as failed, not as an open item
check-floorplan-fault: $(BANK_DIR)/3_1_gplace.odb
	tests/check/floorplan_fault.sh $(BANK_DIR)/3_1_gplace.odb $(BUILD)/checks/floorplan_fault
early-bgu_bank: $(BANK_DIR)/3_1_gplace.odb
	signoff run -j $(THREADS) signoff/bgu_bank.toml --early $(BANK_DIR)/3_1_gplace.def
early-bgu: $(TOP_NETLIST)
	signoff run -j $(THREADS) signoff/bgu.toml --early $(TOP_NETLIST)

# The two bench checks, whose mutant runs take most of the time, run beside the partition's flow and the checks
# that read it. THREADS is shared out by the mutant runs' share of the work: one thread for the flow and, of the
# rest, four sevenths for the top's bench (runs/ci-time.rst).
CI_FLOW_CHECKS := bank-gplace equivalence early-bgu_bank early-bgu check-gplace-bgu_bank check-gplace-utilization-bgu_bank
CI_TOP_THREADS = $(shell echo $$(( (($(THREADS) - 1) * 4 + 3) / 7 > 1 ? (($(THREADS) - 1) * 4 + 3) / 7 : 1 )))
CI_BANK_THREADS = $(shell echo $$(( $(THREADS) - 1 - $(CI_TOP_THREADS) > 1 ? $(THREADS) - 1 - $(CI_TOP_THREADS) : 1 )))

test:
	@scripts/run_checks.sh --side-by-side "$(CI_TOP_THREADS):bench-bgu" "$(CI_BANK_THREADS):bench-bgu_bank lane-bench bank-bench" \
	  "1:$(CI_FLOW_CHECKS)"

# The lane's own bench, which checks the scatter window's hold cycle by cycle
.PHONY: lane-bench bank-bench
lane-bench:
	@$(MAKE) --no-print-directory -C tests/unit/lane BUILD_DIR=$(abspath $(BUILD))/lane/unit

# The partition at its own ports: gathers, loads, updates, drain and sweep, in two-state and four-state runs
bank-bench:
	@$(MAKE) --no-print-directory -C tests/unit/bank verilator fourstate BUILD_DIR=$(abspath $(BUILD))/bank/unit

ci: test

clean:
	rm -rf $(BUILD)/bgu_bank $(BUILD)/bgu $(BUILD)/views $(BUILD)/checks $(BUILD)/signoff
