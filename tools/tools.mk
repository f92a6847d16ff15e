THREADS ?= 8

# synthesis: tools/synth.tcl takes key and value pairs
SYNTHESIS = gatesyn tools/synth.tcl threads $(THREADS)

# layout: runs an OpenROAD Tcl script to its end
LAYOUT = laypnr -threads $(THREADS) -no_splash -exit

# simulation and equivalence
SIMULATOR = poppy
EQUIVALENCE = eqcheck --threads $(THREADS)

# every tool that the flow and the checks call must be on the path
TOOL_COMMANDS := gatesyn laypnr poppy eqcheck verilator openroad sta klayout signoff tclsh python3

.PHONY: tools-check
tools-check:
	@for tool in $(TOOL_COMMANDS); do \
	  command -v $$tool > /dev/null || { echo "missing tool: $$tool"; exit 1; }; \
	done
	@echo "tools-check: every tool found"

# bench simulators, $(call NAME,top,folder,sources)
SIM_VERILATOR ?= verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style --top-module $(1) -Mdir $(2) -o $(1) $(3)
SIM_FOURSTATE ?= poppy sim --threads 4 --timescale 1ns/1ps --cache $(2) --top $(1) $(3)
