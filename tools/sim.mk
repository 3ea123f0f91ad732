# Simulator commands for the testbenches

ifndef SIM
include tools/tools.mk
endif

FLOW_HOME ?= /opt/orfs/flow
BENCH_DIR ?= build/bench
BENCH_DESIGN ?= designs/bgu.json
BENCH_TEST ?= workload
BENCH_SEED ?= 1
BENCH_ARGS ?=

# The kit's clock gate is the one cell that the RTL instantiates
SIM_KIT_CELLS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
SIM_MACROS := $(sort $(wildcard sim/*.sv))
SIM_FLAGS := -nospecify -notimingchecks --timescale 1ns/1ps -I tb
design_files = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1))
XCHECK_RTL ?= $(call design_files,$(BENCH_DESIGN))
XCHECK_DIR ?= $(BENCH_DIR)/xcheck

.PHONY: bench-run xcheck xcheck-fault

# One run of the top-level bench in four states, for example BENCH_TEST=latency
bench-run:
	@mkdir -p $(BENCH_DIR)/poppy
	@echo "simulator: bench run $(BENCH_TEST), seed $(BENCH_SEED)"
	$(SIM) $(SIM_FLAGS) --seed $(BENCH_SEED) --top bgu_tb $(call design_files,$(BENCH_DESIGN)) \
	  $(SIM_MACROS) $(SIM_KIT_CELLS) tb/bgu_tb.sv +test=$(BENCH_TEST) $(BENCH_ARGS) \
	  > $(BENCH_DIR)/poppy/$(BENCH_TEST).log 2>&1 || { tail -n 20 $(BENCH_DIR)/poppy/$(BENCH_TEST).log; exit 1; }
	@tail -n 3 $(BENCH_DIR)/poppy/$(BENCH_TEST).log
	@grep -qx "BENCH PASS" $(BENCH_DIR)/poppy/$(BENCH_TEST).log

# Every control output known from reset on, with the design started from X
xcheck:
	@mkdir -p $(XCHECK_DIR)
	@echo "simulator: four-state reset check, log $(XCHECK_DIR)/xcheck.log"
	$(SIM) $(SIM_FLAGS) --seed 1 --top bgu_xcheck_tb $(XCHECK_RTL) $(SIM_MACROS) $(SIM_KIT_CELLS) \
	  tb/bgu_xcheck_tb.sv > $(XCHECK_DIR)/xcheck.log 2>&1 || { tail -n 20 $(XCHECK_DIR)/xcheck.log; exit 1; }
	@tail -n 2 $(XCHECK_DIR)/xcheck.log
	@grep -qx "XCHECK PASS" $(XCHECK_DIR)/xcheck.log

# The same check on a copy of the RTL with one reset taken out, which must fail
xcheck-fault:
	tests/check/xcheck_fault.sh $(BENCH_DIR)/xfault
