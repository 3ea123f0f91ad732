# Spine unit benches

SHELL := /bin/bash
.SHELLFLAGS := -eu -o pipefail -c
ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../../..)
FLOW_HOME ?= /opt/orfs/flow

include $(ROOT)/tools/tools.mk

BUILD_DIR ?= $(ROOT)/build/spine/unit
KIT_CELLS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
SPINE_DIR ?= $(ROOT)/rtl/spine
BENCH_DIR := $(ROOT)/tests/unit/spine
SEEDS ?= 1 2 3

# Bench and test pairs
RUNS := crossbar:all force_output:all term_store:all \
  spine:stream spine:steps spine:port spine:params spine:core_reset spine:cfg_reset spine:rate

COMMON_FILES := $(sort $(wildcard $(ROOT)/rtl/common/*.sv)) $(sort $(wildcard $(ROOT)/sim/*.sv))
SPINE_FILES := $(filter-out %/bgu.sv,$(sort $(wildcard $(SPINE_DIR)/*.sv)))
bench_files = $(COMMON_FILES) $(SPINE_FILES) $(sort $(wildcard $(BENCH_DIR)/$(1)_*.sv)) $(BENCH_DIR)/tb_$(1).sv

VERILATOR_FLAGS := --binary --timing --assert --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
  -Wno-SPECIFYIGN --x-assign unique --x-initial unique

BENCHES := $(sort $(foreach run,$(RUNS),$(firstword $(subst :, ,$(run)))))

.PHONY: all lint verilator fourstate

all: lint verilator fourstate

lint:
	@echo "spine lint: bgu_spine with -Wall"
	verilator --lint-only -Wall -Wno-SPECIFYIGN --timescale 1ns/1ps --top-module bgu_spine \
	  $(BENCH_DIR)/lint.vlt $(COMMON_FILES) $(SPINE_FILES) -v $(KIT_CELLS)
	@echo "spine lint: bgu against the partition's port list"
	verilator --lint-only -Wno-fatal -Wno-SPECIFYIGN --timescale 1ns/1ps --top-module bgu \
	  $(BENCH_DIR)/lint.vlt $(COMMON_FILES) $(sort $(wildcard $(ROOT)/rtl/lane/*.sv)) \
	  $(sort $(wildcard $(ROOT)/rtl/bank/*.sv)) $(SPINE_DIR)/bgu.sv $(SPINE_FILES) -v $(KIT_CELLS)

$(BUILD_DIR)/verilator/%.built: $(COMMON_FILES) $(SPINE_FILES) $(BENCH_DIR)/tb_%.sv $(wildcard $(BENCH_DIR)/*_model.sv)
	@mkdir -p $(BUILD_DIR)/verilator/$*
	@echo "spine bench $*: building with Verilator"
	@verilator $(VERILATOR_FLAGS) --top-module tb_$* -Mdir $(BUILD_DIR)/verilator/$* -j 2 $(call bench_files,$*) \
	  -v $(KIT_CELLS) > $(BUILD_DIR)/verilator/$*/build.log 2>&1 || { tail -n 30 $(BUILD_DIR)/verilator/$*/build.log; exit 1; }
	@touch $@

verilator: $(foreach bench,$(BENCHES),$(BUILD_DIR)/verilator/$(bench).built)
	@passed=0; failed=0; \
	for run in $(RUNS); do \
	  bench=$${run%%:*}; test=$${run##*:}; \
	  for seed in $(SEEDS); do \
	    log=$(BUILD_DIR)/verilator_$${bench}_$${test}_$${seed}.log; \
	    echo -n "spine bench $$bench, Verilator: test=$$test seed=$$seed ... "; \
	    if $(BUILD_DIR)/verilator/$$bench/Vtb_$$bench +test=$$test +seed=$$seed +verilator+rand+reset+2 \
	         +verilator+seed+$$seed > $$log 2>&1 && grep -q "^BENCH PASS" $$log; then \
	      echo "pass"; passed=$$((passed + 1)); \
	    else \
	      echo "FAIL (see $$log)"; grep -m 5 "ERROR\|BENCH FAIL\|Assertion" $$log || true; failed=$$((failed + 1)); \
	    fi; \
	  done; \
	done; \
	echo "spine benches, Verilator: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

fourstate:
	@mkdir -p $(BUILD_DIR)
	@passed=0; failed=0; \
	for run in $(RUNS); do \
	  bench=$${run%%:*}; test=$${run##*:}; \
	  seed=$(firstword $(SEEDS)); \
	  log=$(BUILD_DIR)/fourstate_$${bench}_$${test}_$${seed}.log; \
	  echo -n "spine bench $$bench, four-state: test=$$test seed=$$seed ... "; \
	  if $(SIM) --timescale 1ns/1ps $(COMMON_FILES) $(SPINE_FILES) $$(ls $(BENCH_DIR)/$${bench}_*.sv 2>/dev/null) \
	       $(BENCH_DIR)/tb_$$bench.sv -v $(KIT_CELLS) --top tb_$$bench +test=$$test +seed=$$seed \
	       > $$log 2>&1 && grep -q "^BENCH PASS" $$log; then \
	    echo "pass"; passed=$$((passed + 1)); \
	  else \
	    echo "FAIL (see $$log)"; grep -m 5 "ERROR\|BENCH FAIL\|ssert" $$log || true; failed=$$((failed + 1)); \
	  fi; \
	done; \
	echo "spine benches, four-state: $$passed passed, $$failed failed"; \
	test $$failed -eq 0
