ACTIVITY_DIR ?= build/activity
ACTIVITY_SIM := $(ACTIVITY_DIR)/sim
ACTIVITY_NETLIST := $(DESIGN_DIR)/final.v
ACTIVITY_RUN := +test=workload
ACTIVITY_PERIOD = $(BENCH_PERIOD)
ACTIVITY_SCOPE := tka_tb/dut
ACTIVITY_TB ?= tb/tka_tb.sv
IR_ACTIVITY_FILE ?= $(ACTIVITY_DIR)/workload.saif

ACTIVITY_CELLS = $(wildcard $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_*.v)
ACTIVITY_BENCH = $(ACTIVITY_CELLS) $(BENCH_MODELS) $(ACTIVITY_SIM)/netlist.v $(BENCH_SOURCES) scripts/activity_dump.sv

.PHONY: activity ir-drop-activity ir-drop-activity-case

activity: $(ACTIVITY_DIR)/workload.saif

# the kit models RVT cells only
$(ACTIVITY_SIM)/netlist.v: $(ACTIVITY_NETLIST) scripts/sim_netlist.py
	mkdir -p $(@D)
	python3 scripts/sim_netlist.py $< $@

# Verilator stops with an internal error when it traces the bench's own
# tasks, so tracing is turned off in the bench after the design's instance.
$(ACTIVITY_SIM)/trace.vlt: $(ACTIVITY_TB)
	mkdir -p $(@D)
	awk '/^ *tka_top +dut *\(/ {start = NR} start && !stop && /^ *\);/ {stop = NR} \
	  END {if (!stop) exit 1; print "`verilator_config"; printf "tracing_off -file \"*/tka_tb.sv\" -lines %d-%d\n", stop + 1, NR}' \
	  $< > $@ || { echo "activity: no instance dut in $<"; exit 1; }

# the netlist's own nets and cells have names with a leading underscore
$(ACTIVITY_SIM)/tka_tb: $(ACTIVITY_SIM)/trace.vlt $(ACTIVITY_BENCH)
	verilator --binary --timing -j $(THREADS) -Wno-fatal -Wno-lint -Wno-style --trace-saif --trace-underscore \
	  --x-initial unique --x-assign unique --top-module tka_tb -Mdir $(ACTIVITY_SIM) -o tka_tb \
	  $(ACTIVITY_SIM)/trace.vlt $(ACTIVITY_BENCH) > $(ACTIVITY_SIM)/build.log 2>&1 \
	  || { tail -n 20 $(ACTIVITY_SIM)/build.log; exit 1; }

# the whole workload run, reset included, from a random start
$(ACTIVITY_DIR)/workload.saif: $(ACTIVITY_SIM)/tka_tb
	rm -f $@ $@.part
	start=$$(date +%s); \
	$< $(ACTIVITY_RUN) +period_ns=$(ACTIVITY_PERIOD) +verilator+rand+reset+2 +verilator+seed+1 +activity_file=$@.part \
	  > $(ACTIVITY_DIR)/workload.log 2>&1; \
	code=$$?; \
	echo "activity: workload simulated in $$(( $$(date +%s) - start )) s, exit $$code"; \
	last=$$(grep -v -e '^- ' -e '^FIGURE ' -e '^ *$$' -e 'warning' $(ACTIVITY_DIR)/workload.log | tail -n 1); \
	if [ $$code -ne 0 ] || [ "$$last" != "BENCH PASS" ] || grep -q -e 'BENCH FAIL' -e '%Error' $(ACTIVITY_DIR)/workload.log; then \
	  tail -n 20 $(ACTIVITY_DIR)/workload.log; echo "activity: FAIL the workload run did not pass"; exit 1; \
	fi
	grep -q '(INSTANCE dut' $@.part || { echo "activity: FAIL no instance dut in $@.part"; exit 1; }
	grep '^FIGURE cycles \|^- Verilator: \$$finish' $(ACTIVITY_DIR)/workload.log
	mv $@.part $@

define ir_activity
$(FLOW_ENV) CORNER=TT IR_STAGE=final IR_MACRO_SCALE=$(1) IR_ACTIVITY="$(abspath $(2)) $(ACTIVITY_SCOPE)" $(LAYOUT) flow/ir_estimate.tcl > $(ACTIVITY_DIR)/$(3).log 2>&1
endef

# The final database is checked for rather than made a prerequisite, because
# its rule would start a rebuild of a copied layout whenever a setting is newer.
ir-drop-activity: $(IR_ACTIVITY_FILE) flow/ir_estimate.tcl
	test -s $(DESIGN_DIR)/final.odb || { echo "ir-drop-activity: no $(DESIGN_DIR)/final.odb"; exit 1; }
	mkdir -p $(ACTIVITY_DIR)
	for scale in 1.0 1.176; do \
	  log=$(ACTIVITY_DIR)/ir_final_x$${scale}_activity.log; \
	  start=$$(date +%s); \
	  $(call ir_activity,$$scale,$(IR_ACTIVITY_FILE),ir_final_x$${scale}_activity) || { tail -n 40 $$log; exit 1; }; \
	  echo "ir-drop-activity: x$$scale in $$(( $$(date +%s) - start )) s"; \
	  grep "^ir_estimate:\|^Net\|^Worstcase IR\|^Percentage" $$log; \
	  grep "^Total" $(DESIGN_DIR)/reports/ir_final_x$${scale}_$(basename $(notdir $(IR_ACTIVITY_FILE)))/power.txt; \
	done

# an empty activity file must stop the run, not leave it on default activity
ir-drop-activity-case:
	test -s $(DESIGN_DIR)/final.odb || { echo "ir-drop-activity-case: no $(DESIGN_DIR)/final.odb"; exit 1; }
	mkdir -p $(ACTIVITY_DIR)/case
	: > $(ACTIVITY_DIR)/case/empty.saif
	if $(call ir_activity,1.0,$(ACTIVITY_DIR)/case/empty.saif,case/empty); then \
	  echo "ir-drop-activity-case: FAIL the run went on without activity"; exit 1; \
	fi
	grep -q "activity file .* is missing or empty" $(ACTIVITY_DIR)/case/empty.log \
	  || { echo "ir-drop-activity-case: FAIL the run stopped for another reason"; exit 1; }
	@echo "ir-drop-activity-case: PASS the empty activity file stopped the run"
