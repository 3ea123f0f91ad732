# Lane unit bench

SHELL := /bin/bash
.DEFAULT_GOAL := all
.SHELLFLAGS := -eu -o pipefail -c
ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../../..)
FLOW_HOME ?= /opt/orfs/flow

include $(ROOT)/tools/tools.mk

BUILD_DIR ?= $(ROOT)/build/lane/unit
KIT_CELLS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
SEEDS ?= 1 2 3

# The lane's control and its compute core (package first), or a stand-in for the core given as
# COMPUTE_STANDIN="files", package first
COMPUTE_STANDIN ?=
CONTROL_FILES := $(filter-out %/bgu_lane_compute.sv,$(sort $(wildcard $(ROOT)/rtl/lane/bgu_lane.sv $(ROOT)/rtl/lane/bgu_lane_*.sv)))
CORE_FILES := $(wildcard $(ROOT)/rtl/lane/*_pkg.sv) \
  $(filter-out $(CONTROL_FILES) %_pkg.sv,$(sort $(wildcard $(ROOT)/rtl/lane/*.sv)))
ifneq ($(COMPUTE_STANDIN),)
CORE_FILES := $(abspath $(COMPUTE_STANDIN))
else ifeq ($(wildcard $(ROOT)/rtl/lane/bgu_lane_compute.sv),)
$(error rtl/lane/bgu_lane_compute.sv is missing; give COMPUTE_STANDIN="files" to run against a stand-in)
endif
LANE_FILES := $(CORE_FILES) $(CONTROL_FILES)

SOURCES := $(ROOT)/rtl/common/bgu_clock_gate.sv $(LANE_FILES) $(ROOT)/tests/unit/lane/tb_bgu_lane.sv

# The real core is checked against the reference model's updates, and a stand-in runs random terms
# unless LANE_CASES=yes
LANE_CASES ?= $(if $(COMPUTE_STANDIN),no,yes)
CASE_DIR := $(BUILD_DIR)/cases
ifeq ($(LANE_CASES),yes)
CASE_ARGS := +lane_cases=$(CASE_DIR)
CASES := $(CASE_DIR)/terms.hex
endif

VERILATOR_FLAGS := --binary --timing --assert --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
  -Wno-SPECIFYIGN --x-assign unique --x-initial unique --top-module tb

.PHONY: all lint verilator fourstate

$(CASE_DIR)/terms.hex: $(ROOT)/tests/unit/lane/lane_cases.py $(wildcard $(ROOT)/model/*.py) $(wildcard $(ROOT)/tests/gen/*.py)
	python3 $(ROOT)/tests/unit/lane/lane_cases.py --out $(CASE_DIR)

all: lint verilator fourstate

# The core's own bench lints the core, so its files are waived here
lint:
	@echo "lane lint"
	@mkdir -p $(BUILD_DIR)
	@{ echo '`verilator_config'; for file in $(notdir $(CORE_FILES)); do echo "lint_off -file \"*/$$file\""; done; \
	  echo 'lint_off -rule MULTIDRIVEN -file "*/bgu_context_store.sv" -match "*"'; } \
	  > $(BUILD_DIR)/core_waivers.vlt
	verilator --lint-only -Wall -Wno-SPECIFYIGN --timescale 1ns/1ps --top-module bgu_lane \
	  $(ROOT)/tests/unit/lane/lint.vlt $(BUILD_DIR)/core_waivers.vlt $(filter-out %/tb_bgu_lane.sv,$(SOURCES)) \
	  -v $(KIT_CELLS)

$(BUILD_DIR)/verilator/Vtb: $(SOURCES)
	@mkdir -p $(BUILD_DIR)
	@echo "lane bench: building with Verilator"
	verilator $(VERILATOR_FLAGS) -Mdir $(BUILD_DIR)/verilator -j 2 $(SOURCES) -v $(KIT_CELLS) \
	  > $(BUILD_DIR)/verilator_build.log 2>&1 || { tail -n 30 $(BUILD_DIR)/verilator_build.log; exit 1; }

verilator: $(BUILD_DIR)/verilator/Vtb $(CASES)
	@failed=0; \
	for seed in $(SEEDS); do \
	  log=$(BUILD_DIR)/verilator_$$seed.log; \
	  echo -n "lane bench, Verilator: seed=$$seed ... "; \
	  if $(BUILD_DIR)/verilator/Vtb +verilator+rand+reset+2 +verilator+seed+$$seed $(CASE_ARGS) > $$log 2>&1 && \
	     grep -q "^PASS tb_bgu_lane" $$log; then \
	    echo "pass, $$(grep -m 1 '^FIGURE' $$log)"; \
	  else \
	    echo "FAIL (see $$log)"; grep -m 5 "ERROR\|FAIL\|Assertion" $$log || true; failed=1; \
	  fi; \
	done; \
	exit $$failed

fourstate: $(CASES)
	@mkdir -p $(BUILD_DIR)
	@failed=0; \
	for seed in $(SEEDS); do \
	  log=$(BUILD_DIR)/fourstate_$$seed.log; \
	  echo -n "lane bench, four-state: seed=$$seed ... "; \
	  if $(SIM) -nospecify -notimingchecks --timescale 1ns/1ps --top tb --seed $$seed $(SOURCES) $(KIT_CELLS) $(CASE_ARGS) \
	       > $$log 2>&1 && grep -q "^PASS tb_bgu_lane" $$log; then \
	    echo "pass, $$(grep -m 1 '^FIGURE' $$log)"; \
	  else \
	    echo "FAIL (see $$log)"; grep -m 5 "ERROR\|FAIL\|ssert" $$log || true; failed=1; \
	  fi; \
	done; \
	exit $$failed
