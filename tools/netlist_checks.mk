CHECK_DIR ?= $(DESIGN_DIR)/checks
CHECK_NETLIST ?= $(DESIGN_DIR)/placed.v
SYNTH_HINTS ?= $(DESIGN_DIR)/hints
FINAL_NETLIST ?= $(DESIGN_DIR)/final.v
SCAN_CHAINS ?= $(DESIGN_DIR)/scan_chains.txt
EQUIV_BUDGET_S ?= 420
SIM_TIMEOUT_S ?= 600
export SIM_TIMEOUT_S

.PHONY: equiv equiv-case scan-shift scan-shift-case x-check x-check-case

# the netlist of the flow, and the final one once it exists
equiv:
	@for netlist in $(CHECK_NETLIST) $(wildcard $(FINAL_NETLIST)); do \
	  tools/equiv.sh $$netlist $(CHECK_DIR)/equiv/$$(basename $$netlist .v) $(KIT_TCL) $(SYNTH_HINTS) $(LANES) \
	    $(THREADS) $(EQUIV_BUDGET_S) $(RTL_FILES) || exit 1; \
	done

# one AND2 of the netlist becomes an OR2, which must be found
equiv-case:
	mkdir -p $(CHECK_DIR)
	sed -f tests/cases/equiv_one_gate.sed $(CHECK_NETLIST) > $(CHECK_DIR)/equiv_one_gate.v
	! cmp -s $(CHECK_NETLIST) $(CHECK_DIR)/equiv_one_gate.v
	tools/equiv.sh $(CHECK_DIR)/equiv_one_gate.v $(CHECK_DIR)/equiv/case $(KIT_TCL) $(SYNTH_HINTS) $(LANES) \
	  $(THREADS) $(EQUIV_BUDGET_S) $(RTL_FILES); \
	  status=$$?; if [ $$status -ne 1 ]; then echo "equiv-case: FAIL the changed gate gave $$status, not 1"; exit 1; fi
	@echo "equiv-case: PASS the changed gate was found"

# every chain of the stitched netlist, and of the final one once it exists
scan-shift:
	@for netlist in $(CHECK_NETLIST) $(wildcard $(FINAL_NETLIST)); do \
	  work=$(CHECK_DIR)/scan_shift/$$(basename $$netlist .v); \
	  mkdir -p $$work; \
	  python3 scripts/scan_chains.py $(SCAN_CHAINS) $$work/scan_chains.svh --netlist $$netlist || exit 1; \
	  tools/netlist_sim.sh scan-shift $$netlist $$work scripts/scan_shift_tb.sv scan_shift_tb -I $$work || exit 1; \
	done

# a chain cut at its first flip-flop in the netlist must be found
scan-shift-case:
	mkdir -p $(CHECK_DIR)/scan_shift/case
	sed -f tests/cases/scan_chain_cut.sed $(CHECK_NETLIST) > $(CHECK_DIR)/scan_shift/case/scan_chain_cut.v
	! cmp -s $(CHECK_NETLIST) $(CHECK_DIR)/scan_shift/case/scan_chain_cut.v
	python3 scripts/scan_chains.py $(SCAN_CHAINS) $(CHECK_DIR)/scan_shift/case/scan_chains.svh
	tools/netlist_sim.sh scan-shift $(CHECK_DIR)/scan_shift/case/scan_chain_cut.v $(CHECK_DIR)/scan_shift/case \
	  scripts/scan_shift_tb.sv scan_shift_tb -I $(CHECK_DIR)/scan_shift/case; \
	  status=$$?; if [ $$status -ne 1 ]; then echo "scan-shift-case: FAIL the cut chain gave $$status, not 1"; exit 1; fi
	@echo "scan-shift-case: PASS the cut chain was found"

# the synthesized and placed netlists, and the final one once it exists
x-check:
	@for netlist in $(DESIGN_DIR)/synth.v $(CHECK_NETLIST) $(wildcard $(FINAL_NETLIST)); do \
	  tools/netlist_sim.sh x-check $$netlist $(CHECK_DIR)/x_check/$$(basename $$netlist .v) \
	    scripts/x_after_reset_tb.sv x_after_reset_tb || exit 1; \
	done

# the core reset synchronizer's output left open must be found
x-check-case:
	mkdir -p $(CHECK_DIR)/x_check/case
	sed -f tests/cases/x_core_reset_cut.sed $(DESIGN_DIR)/synth.v > $(CHECK_DIR)/x_check/case/x_core_reset_cut.v
	! cmp -s $(DESIGN_DIR)/synth.v $(CHECK_DIR)/x_check/case/x_core_reset_cut.v
	tools/netlist_sim.sh x-check $(CHECK_DIR)/x_check/case/x_core_reset_cut.v $(CHECK_DIR)/x_check/case \
	  scripts/x_after_reset_tb.sv x_after_reset_tb; \
	  status=$$?; if [ $$status -ne 1 ]; then echo "x-check-case: FAIL the open reset gave $$status, not 1"; exit 1; fi
	@echo "x-check-case: PASS the open reset was found"
