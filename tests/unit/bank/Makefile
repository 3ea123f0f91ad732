# Bank unit benches

SHELL := /bin/bash
.SHELLFLAGS := -eu -o pipefail -c
ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../../..)
FLOW_HOME ?= /opt/orfs/flow

include $(ROOT)/tools/tools.mk

BUILD_DIR ?= $(ROOT)/build/bank/unit
KIT_CELLS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
BANK_DIR ?= $(ROOT)/rtl/bank
TESTS := gather scatter drain sweep
SEEDS ?= 1 2 3

# The lane's files, or a stand-in named on the command line
LANE_FILES ?= $(if $(wildcard $(ROOT)/rtl/lane/bgu_lane.sv),$(sort $(wildcard $(ROOT)/rtl/lane/*.sv)))
ifeq ($(strip $(LANE_FILES)),)
$(error rtl/lane/bgu_lane.sv is missing; give LANE_FILES=... to run against a stand-in)
endif

SOURCES := $(sort $(wildcard $(ROOT)/rtl/common/*.sv)) $(sort $(wildcard $(ROOT)/sim/*.sv)) \
  $(LANE_FILES) $(sort $(wildcard $(BANK_DIR)/*.sv)) $(ROOT)/tests/unit/bank/tb_bank.sv

VERILATOR_FLAGS := --binary --timing --assert --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
  -Wno-SPECIFYIGN --x-assign unique --x-initial 0 --top-module tb_bank

.PHONY: all lint verilator fourstate

all: lint verilator fourstate

lint:
	@echo "bank lint"
	verilator --lint-only -Wall -Wno-SPECIFYIGN --timescale 1ns/1ps --top-module bgu_bank \
	  $(ROOT)/tests/unit/bank/lint.vlt $(filter-out %/tb_bank.sv,$(SOURCES)) -v $(KIT_CELLS)

$(BUILD_DIR)/verilator/Vtb_bank: $(SOURCES)
	@mkdir -p $(BUILD_DIR)
	@echo "bank bench: building with Verilator"
	verilator $(VERILATOR_FLAGS) -Mdir $(BUILD_DIR)/verilator -j 2 $(SOURCES) -v $(KIT_CELLS) \
	  > $(BUILD_DIR)/verilator_build.log 2>&1 || { tail -n 30 $(BUILD_DIR)/verilator_build.log; exit 1; }

verilator: $(BUILD_DIR)/verilator/Vtb_bank
	@failed=0; \
	for test in $(TESTS); do \
	  for seed in $(SEEDS); do \
	    log=$(BUILD_DIR)/verilator_$${test}_$${seed}.log; \
	    echo -n "bank bench, Verilator: test=$$test seed=$$seed ... "; \
	    if $(BUILD_DIR)/verilator/Vtb_bank +test=$$test +seed=$$seed +verilator+rand+reset+2 \
	         +verilator+seed+$$seed > $$log 2>&1 && grep -q "^BENCH PASS" $$log; then \
	      echo "pass"; \
	    else \
	      echo "FAIL (see $$log)"; grep -m 5 "ERROR\|BENCH FAIL\|Assertion" $$log || true; failed=1; \
	    fi; \
	  done; \
	done; \
	exit $$failed

fourstate:
	@mkdir -p $(BUILD_DIR)
	@failed=0; \
	for test in $(TESTS); do \
	  seed=$(firstword $(SEEDS)); \
	  log=$(BUILD_DIR)/fourstate_$${test}_$${seed}.log; \
	  echo -n "bank bench, four-state: test=$$test seed=$$seed ... "; \
	  if $(SIM) $(SOURCES) -v $(KIT_CELLS) +test=$$test +seed=$$seed \
	       > $$log 2>&1 && grep -q "^BENCH PASS" $$log; then \
	    echo "pass"; \
	  else \
	    echo "FAIL (see $$log)"; grep -m 5 "ERROR\|BENCH FAIL\|ssert" $$log || true; failed=1; \
	  fi; \
	done; \
	exit $$failed
