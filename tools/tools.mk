# Tool commands

THREADS ?= 8

# Synthesis
SYNTH_TOOL := gatesyn
SYNTH := $(SYNTH_TOOL) tools/synth.tcl
SYNTH_REFERENCE := $(SYNTH_TOOL) ref

# Place and route, with OpenROAD's command line and Tcl
PNR_TOOL := laypnr
PNR := $(PNR_TOOL) -no_init -no_splash -exit -threads $(THREADS)
OPENROAD_EXE := $(shell command -v $(PNR_TOOL))
PNR_HOOKS := tools/pnr_hooks.tcl

# Simulation
SIM_TOOL := poppy
SIM := $(SIM_TOOL) sim

# Equivalence
LEC_TOOL := eqcheck
LEC := tools/equivalence.sh

TOOL_VERSIONS := $(SYNTH_TOOL) $(PNR_TOOL) $(SIM_TOOL) $(LEC_TOOL)

.PHONY: tool-versions
tool-versions:
	@for tool in $(TOOL_VERSIONS); do \
	  command -v $$tool > /dev/null || { echo "tools: $$tool is not installed"; exit 1; }; \
	  echo "tools: $$($$tool --version 2>&1 | grep -v '^generated-by' | head -n 1)"; \
	done
