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
# Cycle accounting of the workload run, bound into the bench and the lanes from outside the sign-off bench
BENCH_ACCOUNT ?= tb/bgu_tb_account.sv

# The kit's clock gate is the one cell that the RTL instantiates
SIM_KIT_CELLS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
SIM_MACROS := $(sort $(wildcard sim/*.sv))
SIM_FLAGS := -nospecify -notimingchecks --timescale 1ns/1ps -I tb
design_files = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1))
XCHECK_RTL ?= $(call design_files,$(BENCH_DESIGN))
XCHECK_DIR ?= $(BENCH_DIR)/xcheck

.PHONY: bench-run account-fault xcheck xcheck-fault

# One run of the top-level bench in four states, for example BENCH_TEST=latency
bench-run:
	@mkdir -p $(BENCH_DIR)/poppy
	@echo "simulator: bench run $(BENCH_TEST), seed $(BENCH_SEED)"
	$(SIM) $(SIM_FLAGS) --seed $(BENCH_SEED) --top bgu_tb $(call design_files,$(BENCH_DESIGN)) \
	  $(SIM_MACROS) $(SIM_KIT_CELLS) tb/bgu_tb.sv $(BENCH_ACCOUNT) +test=$(BENCH_TEST) $(BENCH_ARGS) \
	  > $(BENCH_DIR)/poppy/$(BENCH_TEST).log 2>&1 || { tail -n 20 $(BENCH_DIR)/poppy/$(BENCH_TEST).log; exit 1; }
	@grep '^account: ' $(BENCH_DIR)/poppy/$(BENCH_TEST).log || true
	@tail -n 3 $(BENCH_DIR)/poppy/$(BENCH_TEST).log
	@grep -qx "BENCH PASS" $(BENCH_DIR)/poppy/$(BENCH_TEST).log

# The workload run with one line taken out of the accounting, which must fail
account-fault:
	tests/check/account_fault.sh $(BENCH_DIR)/account_fault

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

# Scan shift through every chain of a placed level, in four states from X

SCAN_STAGE ?= 3_2_place
SCAN_DIR ?= build/scan
SCAN_KIT_CELLS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
SCAN_MACROS_bgu_bank := sim/fakeram_256x128.sv sim/fakeregfile_128x64.sv
SCAN_MACROS_bgu := $(SCAN_MACROS_bgu_bank) sim/fakeram_256x64.sv
SCAN_LEVEL ?= bgu_bank
SCAN_NETLIST ?= $(SCAN_DIR)/$(SCAN_LEVEL)/netlist.v
SCAN_PARTITION_NETLIST ?= $(SCAN_DIR)/bgu_bank/netlist.v
SCAN_OUT ?= $(SCAN_DIR)/$(SCAN_LEVEL)
scan_partition_args = $(if $(filter bgu,$(SCAN_LEVEL)),--partition-netlist $(SCAN_PARTITION_NETLIST) \
  --partition-report build/bgu_bank/logs/3_1_gplace.log)

.PHONY: scan-shift scan-shift-bgu_bank scan-shift-bgu scan-shift-fault

$(SCAN_DIR)/%/netlist.v: build/%/$(SCAN_STAGE).odb tests/scan/write_netlist.tcl
	@mkdir -p $(@D)
	@$($*_env) DB=$< OUT=$@ $(PNR) tests/scan/write_netlist.tcl > $(@D)/write_netlist.log 2>&1 || \
	  { tail -n 20 $(@D)/write_netlist.log; exit 1; }

# One level, from the netlist given
scan-shift:
	@mkdir -p $(SCAN_OUT)
	@echo "simulator: scan shift of $(SCAN_LEVEL) from $(SCAN_NETLIST), log $(SCAN_OUT)/sim.log"
	@status=0; \
	tests/scan/scan_shift.py --level $(SCAN_LEVEL) --netlist $(SCAN_NETLIST) $(scan_partition_args) \
	  --report build/$(SCAN_LEVEL)/logs/3_1_gplace.log $(addprefix --macro ,$(SCAN_MACROS_$(SCAN_LEVEL))) \
	  --testbench tests/scan/scan_shift_tb.sv --kit $(SCAN_KIT_CELLS) --out $(SCAN_OUT) || status=1; \
	$(SIM) -nospecify -notimingchecks --timescale 1ns/1ps -I $(SCAN_OUT) --threads 2 --seed 1 --top scan_shift_tb \
	  -f $(SCAN_OUT)/files.f > $(SCAN_OUT)/sim.log 2>&1 || status=1; \
	grep -E '^(scan: chain [0-9]+ (PASS|FAIL)|[0-9]+ passed, [0-9]+ failed)' $(SCAN_OUT)/sim.log || \
	  tail -n 20 $(SCAN_OUT)/sim.log; \
	exit $$status

scan-shift-bgu_bank: $(SCAN_DIR)/bgu_bank/netlist.v
	@$(MAKE) --no-print-directory scan-shift SCAN_LEVEL=bgu_bank

scan-shift-bgu: $(SCAN_DIR)/bgu/netlist.v $(SCAN_DIR)/bgu_bank/netlist.v
	@$(MAKE) --no-print-directory scan-shift SCAN_LEVEL=bgu

# The same run on a partition copy with two chain connections swapped, which must fail
scan-shift-fault: $(SCAN_DIR)/bgu_bank/netlist.v
	tests/scan/scan_fault.sh $< $(SCAN_DIR)/fault
