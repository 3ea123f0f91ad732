# Compute core unit bench

SHELL := /bin/bash
.DEFAULT_GOAL := all
.SHELLFLAGS := -eu -o pipefail -c
ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../../..)
FLOW_HOME ?= /opt/orfs/flow

include $(ROOT)/tools/tools.mk

BUILD_DIR ?= $(ROOT)/build/compute/unit
KIT_CELLS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
COLUMNS ?= 4 3
SEEDS ?= 1 2
TERMS ?= 3000

# The core's files, package first
CORE_FILES := $(ROOT)/rtl/lane/bgu_compute_pkg.sv \
  $(filter-out %/bgu_compute_pkg.sv %/bgu_lane.sv $(wildcard $(ROOT)/rtl/lane/bgu_lane_*.sv),$(sort $(wildcard $(ROOT)/rtl/lane/bgu_*.sv))) \
  $(ROOT)/rtl/lane/bgu_lane_compute.sv
SOURCES := $(ROOT)/rtl/common/bgu_clock_gate.sv $(CORE_FILES) $(ROOT)/tests/unit/compute/tb_lane_compute.sv
FU_FILES := $(addprefix $(ROOT)/rtl/,common/bgu_clock_gate.sv lane/bgu_compute_pkg.sv lane/bgu_fu_multiplier.sv \
  lane/bgu_rsqrt.sv lane/bgu_rsqrt_table.sv lane/bgu_arctangent.sv lane/bgu_atan_table.sv lane/bgu_function_unit.sv)

# An elaboration $fatal, such as the one for an unsupported MUL_COLUMNS, must stop the build even with
# -Wno-fatal
VERILATOR_FLAGS := --binary --timing --assert --timescale 1ns/1ps -Wno-fatal -Werror-USERFATAL -Wno-lint -Wno-style \
  -Wno-SPECIFYIGN

.PHONY: all lint vectors verilator fourstate rate function-unit

all: lint function-unit verilator fourstate rate

lint:
	@echo "compute lint"
	verilator --lint-only -Wall -Wno-SPECIFYIGN --timescale 1ns/1ps --top-module bgu_lane_compute \
	  $(ROOT)/tests/unit/compute/lint.vlt $(ROOT)/rtl/common/bgu_clock_gate.sv $(CORE_FILES) -v $(KIT_CELLS)

$(BUILD_DIR)/vectors_%/count.txt: $(ROOT)/tests/unit/compute/gen_vectors.py $(wildcard $(ROOT)/model/*.py)
	python3 $(ROOT)/tests/unit/compute/gen_vectors.py --out $(dir $@) --count $(TERMS) --seed $*

vectors: $(foreach seed,$(SEEDS),$(BUILD_DIR)/vectors_$(seed)/count.txt)

# Function unit alone, against the model's steps, with holds and idle entries
$(BUILD_DIR)/fu_vectors_%/count.txt: $(ROOT)/tests/unit/compute/gen_fu_vectors.py $(wildcard $(ROOT)/model/*.py)
	python3 $(ROOT)/tests/unit/compute/gen_fu_vectors.py --out $(dir $@) --count $(TERMS) --seed $*

$(BUILD_DIR)/function_unit/Vtb_function_unit: $(FU_FILES) $(ROOT)/tests/unit/compute/tb_function_unit.sv
	@mkdir -p $(BUILD_DIR)
	@echo "function unit bench: building with Verilator"
	verilator $(VERILATOR_FLAGS) --top-module tb_function_unit -Mdir $(dir $@) -j 2 $(FU_FILES) \
	  $(ROOT)/tests/unit/compute/tb_function_unit.sv -v $(KIT_CELLS) > $(BUILD_DIR)/function_unit_build.log 2>&1 \
	  || { tail -n 30 $(BUILD_DIR)/function_unit_build.log; exit 1; }

function-unit: $(foreach seed,$(SEEDS),$(BUILD_DIR)/fu_vectors_$(seed)/count.txt) $(BUILD_DIR)/function_unit/Vtb_function_unit
	@failed=0; \
	for seed in $(SEEDS); do \
	  log=$(BUILD_DIR)/function_unit_$$seed.log; \
	  echo -n "function unit bench: seed=$$seed ... "; \
	  if $(BUILD_DIR)/function_unit/Vtb_function_unit +verilator+seed+$$seed +hold=$$(( (seed - 1) * 10 )) \
	       +gap=$$(( (seed - 1) * 20 )) +vectors=$(BUILD_DIR)/fu_vectors_$$seed > $$log 2>&1 \
	     && grep -q "^PASS tb_function_unit" $$log; then \
	    echo "pass"; \
	  else \
	    echo "FAIL (see $$log)"; grep -m 5 "ERROR" $$log || true; failed=1; \
	  fi; \
	done; \
	exit $$failed

$(BUILD_DIR)/verilator_%/Vtb: $(SOURCES)
	@mkdir -p $(BUILD_DIR)
	@echo "compute bench: building with Verilator, MUL_COLUMNS=$*"
	verilator $(VERILATOR_FLAGS) --top-module tb -GMUL_COLUMNS=$* -Mdir $(dir $@) -j 2 $(SOURCES) -v $(KIT_CELLS) \
	  > $(BUILD_DIR)/verilator_$*_build.log 2>&1 || { tail -n 30 $(BUILD_DIR)/verilator_$*_build.log; exit 1; }

# Every run must pass; the gap argument leaves a share of cycles without an offered term, and the hold
# argument holds the core in a share of cycles
verilator: vectors $(foreach columns,$(COLUMNS),$(BUILD_DIR)/verilator_$(columns)/Vtb)
	@failed=0; \
	for columns in $(COLUMNS); do \
	  for seed in $(SEEDS); do \
	    log=$(BUILD_DIR)/verilator_$${columns}_$$seed.log; \
	    echo -n "compute bench, Verilator: MUL_COLUMNS=$$columns seed=$$seed ... "; \
	    if $(BUILD_DIR)/verilator_$$columns/Vtb +verilator+seed+$$seed +gap=$$(( (seed - 1) * 20 )) +hold=$$(( (seed - 1) * 10 )) \
	         +vectors=$(BUILD_DIR)/vectors_$$seed > $$log 2>&1 && grep -q "^PASS tb_lane_compute" $$log; then \
	      echo "pass, $$(grep -m 1 '^FIGURE' $$log)"; \
	    else \
	      echo "FAIL (see $$log)"; grep -m 5 "ERROR" $$log || true; failed=1; \
	    fi; \
	  done; \
	done; \
	exit $$failed

fourstate: vectors
	@mkdir -p $(BUILD_DIR)
	@failed=0; \
	for columns in $(COLUMNS); do \
	  seed=$(firstword $(SEEDS)); \
	  log=$(BUILD_DIR)/fourstate_$$columns.log; \
	  echo -n "compute bench, four-state: MUL_COLUMNS=$$columns seed=$$seed ... "; \
	  if $(SIM) -nospecify -notimingchecks --timescale 1ns/1ps --top tb --seed $$seed -G MUL_COLUMNS=$$columns \
	       $(SOURCES) $(KIT_CELLS) +vectors=$(BUILD_DIR)/vectors_$$seed +hold=10 > $$log 2>&1 && \
	     grep -q "^PASS tb_lane_compute" $$log; then \
	    echo "pass, $$(grep -m 1 '^FIGURE' $$log)"; \
	  else \
	    echo "FAIL (see $$log)"; grep -m 5 "ERROR\|rror" $$log || true; failed=1; \
	  fi; \
	done; \
	exit $$failed

# Admission rate that the reservation table allows, with tags reused while in flight
rate: vectors $(foreach columns,$(COLUMNS),$(BUILD_DIR)/verilator_$(columns)/Vtb)
	@for columns in $(COLUMNS); do \
	  log=$(BUILD_DIR)/rate_$$columns.log; \
	  $(BUILD_DIR)/verilator_$$columns/Vtb +rate +vectors=$(BUILD_DIR)/vectors_$(firstword $(SEEDS)) > $$log 2>&1; \
	  echo "compute bench, rate: MUL_COLUMNS=$$columns $$(grep -m 1 '^FIGURE' $$log)"; \
	done
