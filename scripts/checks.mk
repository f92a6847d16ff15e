CORR_DIR ?= build/corr
FINAL_DEF ?= $(DESIGN_DIR)/final.def
CORR_SPEF ?= $(CORR_DIR)/final.spef
# the routed layout before the ECO stage, whose netlist is that of the
# global route, and the flow's own extraction of it
ROUTED_DEF ?= $(DESIGN_DIR)/route.def
ROUTED_SPEF ?= $(DESIGN_DIR)/route.spef
SLACK_LIMIT_PS ?= 45
SLVT_LIMIT_PCT ?= 25

OPENROAD = openroad -threads $(THREADS) -no_init -no_splash -exit
CORR_ENV = $(FLOW_ENV) CORR_DEF=$(abspath $(FINAL_DEF)) CORR_SPEF=$(abspath $(CORR_SPEF))
ROUTED_ENV = $(FLOW_ENV) CORR_DEF=$(abspath $(ROUTED_DEF)) CORR_SPEF=$(abspath $(ROUTED_SPEF))

.PHONY: checks check-rc check-slack check-clocks check-vt guard-bands check-cases congestion-map path-classes memory-leads

checks: check-rc check-slack check-clocks check-vt

# Run a check into a log and show its verdict, with the lines that the
# fourth argument matches. It fails on a non-zero exit and also where no
# PASS or REPORT line was printed.
define checked
mkdir -p $(CORR_DIR)
$(2) > $(CORR_DIR)/$(1).log 2>&1; status=$$?; \
grep -h "^$(3):$(if $(4),\|$(4))" $(CORR_DIR)/$(1).log; \
if [ $$status -ne 0 ]; then \
  grep -q "^$(3): FAIL" $(CORR_DIR)/$(1).log || echo "$(3): FAIL exit $$status, see $(CORR_DIR)/$(1).log"; \
  exit 1; \
fi; \
grep -q "^$(3): \(PASS\|REPORT\)" $(CORR_DIR)/$(1).log || { echo "$(3): FAIL no verdict in $(CORR_DIR)/$(1).log"; exit 1; }
endef

# the final layout extracted as sign-off extracts it
$(CORR_SPEF): $(FINAL_DEF) scripts/extract.tcl scripts/layer_rc.tcl $(KIT_TCL)
	mkdir -p $(CORR_DIR)
	env KIT=$(abspath $(KIT_TCL)) CORR_DEF=$(FINAL_DEF) CORR_SPEF=$@ $(OPENROAD) scripts/extract.tcl \
	  > $@.log 2>&1 || { tail -n 20 $@.log; rm -f $@; exit 1; }
	grep "^extract:" $@.log

$(CORR_DIR)/wire_lengths.tsv: $(ROUTED_DEF) scripts/wire_lengths.tcl $(KIT_TCL)
	mkdir -p $(CORR_DIR)
	env KIT=$(abspath $(KIT_TCL)) CORR_DEF=$(ROUTED_DEF) CORR_OUT=$@ $(OPENROAD) scripts/wire_lengths.tcl \
	  > $(CORR_DIR)/wire_lengths.log 2>&1 || { grep "^wire_lengths" $(CORR_DIR)/wire_lengths.log; exit 1; }

# The unit values that the flow's RC script sets, applied to the routed
# wire, against extraction. The global-route estimate is only reported.
check-rc: $(CORR_DIR)/wire_lengths.tsv $(ROUTED_SPEF) $(CORR_DIR)/groute_estimate.spef
	$(call checked,rc_groute,tclsh scripts/rc_correlation.tcl $(KIT_TCL) $< $(ROUTED_SPEF) \
	  -estimate $(CORR_DIR)/groute_estimate.spef,rc_correlation,^M[0-9]\|^layer)
	$(call checked,rc_units,$(FLOW_ENV) CORR_UNITS=$(abspath $(CORR_DIR)/rc_units.tsv) $(LAYOUT) scripts/rc_units.tcl,rc_units)
	$(call checked,rc_correlation,tclsh scripts/rc_correlation.tcl $(KIT_TCL) $< $(ROUTED_SPEF) \
	  -units $(CORR_DIR)/rc_units.tsv,rc_correlation,^M[0-9]\|^layer)

# A stage's own estimates, written by the layout tool, are timed by the
# timer that times the routed layout, over the 200 worst setup endpoints.
define stage_endpoints
$(call checked,$(1)_parasitics,$(FLOW_ENV) STAGE_DB=$(abspath $(DESIGN_DIR)/$(1).odb) STAGE_ESTIMATE=$(2) \
  STAGE_DEF=$(abspath $(CORR_DIR)/$(1)_estimate.def) STAGE_SPEF=$(abspath $(CORR_DIR)/$(1)_estimate.spef) \
  $(LAYOUT) scripts/stage_parasitics.tcl,stage_parasitics)
$(call checked,$(1)_endpoints,$(FLOW_ENV) CORR_DEF=$(abspath $(CORR_DIR)/$(1)_estimate.def) \
  CORR_SPEF=$(abspath $(CORR_DIR)/$(1)_estimate.spef) CORR_CLOCKS=$(3) STAGE_NAME=$(1).odb STAGE_COUNT=200 \
  STAGE_OUT=$(abspath $(CORR_DIR)/$(1)_endpoints.tsv) $(OPENROAD) scripts/stage_slack.tcl,stage_slack)
endef
STAGE_SCRIPTS_CHECK := scripts/stage_parasitics.tcl scripts/stage_slack.tcl scripts/read_routed.tcl \
  tools/rule_estimates.tcl $(FLOW_SETTINGS)

# global-route slack without guard bands against extracted slack
$(CORR_DIR)/groute_endpoints.tsv $(CORR_DIR)/groute_estimate.spef &: $(DESIGN_DIR)/groute.odb $(STAGE_SCRIPTS_CHECK)
	$(call stage_endpoints,groute,global_routing,propagated)

check-slack: $(CORR_DIR)/groute_endpoints.tsv $(ROUTED_SPEF)
	$(call checked,slack_correlation,$(ROUTED_ENV) CORR_ENDPOINTS=$< CORR_LIMIT_PS=$(SLACK_LIMIT_PS) \
	  CORR_OUT=$(CORR_DIR)/slack_correlation.tsv $(OPENROAD) scripts/slack_correlation.tcl,slack_correlation)

# skew and insertion delay over every sink, macros included
check-clocks: $(CORR_SPEF)
	$(call checked,clock_SS,$(CORR_ENV) CORNER=SS CORR_OUT=$(CORR_DIR)/clock_SS.tsv $(OPENROAD) scripts/clock_report.tcl,clock_report)
	$(call checked,clock_TT,$(CORR_ENV) CORNER=TT CORR_OUT=$(CORR_DIR)/clock_TT.tsv $(OPENROAD) scripts/clock_report.tcl,clock_report)
	$(call checked,clock_FF,$(CORR_ENV) CORNER=FF CORR_OUT=$(CORR_DIR)/clock_FF.tsv $(OPENROAD) scripts/clock_report.tcl,clock_report)

# each memory's clock lead with the worst slack of its paths in and out,
# setup at SS and hold at FF
memory-leads: $(FINAL_DEF) $(CORR_SPEF) scripts/memory_leads.tcl scripts/read_routed.tcl
	$(call checked,memory_SS,$(CORR_ENV) CORNER=SS CORR_OUT=$(abspath $(CORR_DIR)/memory_SS.tsv) $(OPENROAD) scripts/memory_leads.tcl,memory_leads)
	$(call checked,memory_FF,$(CORR_ENV) CORNER=FF CORR_OUT=$(abspath $(CORR_DIR)/memory_FF.tsv) $(OPENROAD) scripts/memory_leads.tcl,memory_leads)

# failing clk setup endpoints by class, on the final layout's extraction
path-classes: $(FINAL_DEF) $(CORR_SPEF) scripts/path_classes.tcl scripts/read_routed.tcl
	$(call checked,path_classes,$(CORR_ENV) CLASS_OUT=$(abspath $(CORR_DIR)/path_classes.tsv) $(OPENROAD) scripts/path_classes.tcl,path_classes)

# SLVT share of the standard cells, fill and taps left out
check-vt: $(DESIGN_DIR)/synth.v $(FINAL_DEF)
	$(call checked,vt_synth,tclsh scripts/vt_share.tcl $(KIT_TCL) $(DESIGN_DIR)/synth.v $(SLVT_LIMIT_PCT),vt_share)
	$(call checked,vt_final,tclsh scripts/vt_share.tcl $(KIT_TCL) $(FINAL_DEF) $(SLVT_LIMIT_PCT),vt_share)

# Stage slack against extracted slack of the routed layout, for the
# guard-band table. Recovery after routing spends setup slack on purpose,
# so the layout before it is the reference.
$(CORR_DIR)/placed_endpoints.tsv: $(DESIGN_DIR)/placed.odb $(STAGE_SCRIPTS_CHECK)
	$(call stage_endpoints,placed,placement,ideal)

$(CORR_DIR)/cts_endpoints.tsv: $(DESIGN_DIR)/cts.odb $(STAGE_SCRIPTS_CHECK)
	$(call stage_endpoints,cts,placement,propagated)

# synthesis writes its list beside the netlist
SYNTH_ENDPOINTS ?= $(DESIGN_DIR)/synth_endpoints.tsv

guard-bands: $(DESIGN_DIR)/synth.v $(CORR_DIR)/placed_endpoints.tsv $(CORR_DIR)/cts_endpoints.tsv \
  $(CORR_DIR)/groute_endpoints.tsv $(ROUTED_SPEF)
	$(call checked,synth_vs_routed,$(ROUTED_ENV) CORR_ENDPOINTS=$(abspath $(SYNTH_ENDPOINTS)) CORR_LIMIT_PS=none \
	  CORR_OUT=$(CORR_DIR)/synth_vs_routed.tsv $(OPENROAD) scripts/slack_correlation.tcl,slack_correlation)
	$(call checked,placed_vs_routed,$(ROUTED_ENV) CORR_ENDPOINTS=$(CORR_DIR)/placed_endpoints.tsv CORR_LIMIT_PS=none \
	  CORR_OUT=$(CORR_DIR)/placed_vs_routed.tsv $(OPENROAD) scripts/slack_correlation.tcl,slack_correlation)
	$(call checked,cts_vs_routed,$(ROUTED_ENV) CORR_ENDPOINTS=$(CORR_DIR)/cts_endpoints.tsv CORR_LIMIT_PS=none \
	  CORR_OUT=$(CORR_DIR)/cts_vs_routed.tsv $(OPENROAD) scripts/slack_correlation.tcl,slack_correlation)

# Each check must fail on its bad input, for the reason given.
CASE_DIR = $(CORR_DIR)/cases
define must_fail
mkdir -p $(CASE_DIR)
if $(2) > $(CASE_DIR)/$(1).log 2>&1; then echo "$(1): the check passed a bad input"; exit 1; fi
grep "$(3)" $(CASE_DIR)/$(1).log || { echo "$(1): the check failed for another reason, see $(CASE_DIR)/$(1).log"; exit 1; }
endef

check-cases: $(CORR_DIR)/wire_lengths.tsv $(ROUTED_SPEF) $(CORR_SPEF) $(CORR_DIR)/groute_endpoints.tsv
	mkdir -p $(CASE_DIR)
	$(FLOW_ENV) CORR_UNITS=$(abspath $(CASE_DIR)/layer_rc_m4_off.tsv) CORR_RC_SCRIPT=$(abspath tests/cases/layer_rc_m4_off.tcl) \
	  $(LAYOUT) scripts/rc_units.tcl > $(CASE_DIR)/layer_rc_m4_off_units.log 2>&1 \
	  || { grep "^rc_units\|^Error" $(CASE_DIR)/layer_rc_m4_off_units.log; exit 1; }
	$(call must_fail,rc_layer_off,tclsh scripts/rc_correlation.tcl $(KIT_TCL) $(CORR_DIR)/wire_lengths.tsv $(ROUTED_SPEF) \
	  -units $(CASE_DIR)/layer_rc_m4_off.tsv,^rc_correlation: FAIL unit values.* on .*M4)
	$(call must_fail,slack_far_off,$(ROUTED_ENV) CORR_ENDPOINTS=tests/cases/groute_endpoints_off.tsv CORR_LIMIT_PS=$(SLACK_LIMIT_PS) \
	  CORR_OUT=$(CASE_DIR)/slack_far_off.tsv $(OPENROAD) scripts/slack_correlation.tcl,^slack_correlation: FAIL 3 endpoints.* 3 outside)
	env KIT=$(abspath $(KIT_TCL)) CASE_IN=$(FINAL_DEF) CASE_OUT=$(CASE_DIR)/macro_clock_open.def \
	  $(OPENROAD) tests/cases/macro_clock_open.tcl > $(CASE_DIR)/macro_clock_open_make.log 2>&1
	$(call must_fail,clock_macro_open,$(FLOW_ENV) CORR_DEF=$(abspath $(CASE_DIR)/macro_clock_open.def) \
	  CORR_SPEF=$(abspath $(CORR_SPEF)) CORNER=SS CORR_OUT=$(CASE_DIR)/clock_macro_open.tsv $(OPENROAD) scripts/clock_report.tcl,^clock_report: FAIL.*without a clock)
	# a setup margin above the slack of the node memory's paths both in and out
	rm -rf $(CASE_DIR)/memory_block
	cp -r $(BLOCK_DIR) $(CASE_DIR)/memory_block
	sed -i 's/^set memory_setup_margin .*/set memory_setup_margin 300.0/' $(CASE_DIR)/memory_block/setup.tcl
	$(call must_fail,memory_margin,$(CORR_ENV) BLOCK_DIR=$(abspath $(CASE_DIR)/memory_block) CORNER=SS \
	  CORR_OUT=$(CASE_DIR)/memory_margin.tsv $(OPENROAD) scripts/memory_leads.tcl,^memory_leads: FAIL SS lead outside its setup window of 300.0 ps on .*u_insert.u_node)
	$(call must_fail,vt_over,tclsh scripts/vt_share.tcl $(KIT_TCL) tests/cases/slvt_heavy.v $(SLVT_LIMIT_PCT),^vt_share: FAIL SLVT 50.00%)

# first-route overflow of the clock-tree stage against the replay cone, the
# macro pin edges and the notch corner, with its picture
congestion-map: $(DESIGN_DIR)/cts.odb scripts/congestion_map.tcl scripts/congestion_picture.py
	$(call checked,congestion_map,env KIT=$(abspath $(KIT_TCL)) BLOCK_DIR=$(abspath $(BLOCK_DIR)) \
	  MAP_DEF=$(abspath $(DESIGN_DIR)/cts.def) MAP_OUT=$(abspath $(CORR_DIR)/congestion) \
	  $(OPENROAD) scripts/congestion_map.tcl,congestion_map)
	$(PYTHON_EXE) scripts/congestion_picture.py $(CORR_DIR)/congestion $(CORR_DIR)/congestion.png

# Standard-cell power by class at TT on the workload's activity, against
# sign-off's groups, and the registers behind each clock gate. The
# activity rules are read after this file, so the activity file is named
# here for the prerequisite.
.PHONY: power-split power-split-case
ACTIVITY_DIR ?= build/activity
POWER_ACTIVITY_FILE ?= $(ACTIVITY_DIR)/workload.saif
POWER_SIGNOFF ?= build/signoff/$(BLOCK)/report.json
POWER_ENV = $(CORR_ENV) CORNER=TT POWER_SIGNOFF=$(abspath $(POWER_SIGNOFF))

# the release's target for the standard cells' power at TT on the workload
POWER_CELLS_LIMIT_MW ?= 12.7

power-split: $(FINAL_DEF) $(CORR_SPEF) $(POWER_ACTIVITY_FILE) scripts/power_split.tcl scripts/read_routed.tcl
	$(call checked,power_split,$(POWER_ENV) POWER_CELLS_LIMIT_MW=$(POWER_CELLS_LIMIT_MW) \
	  POWER_ACTIVITY="$(abspath $(POWER_ACTIVITY_FILE)) $(ACTIVITY_SCOPE)" \
	  POWER_OUT=$(abspath $(CORR_DIR)/power_split.tsv) $(OPENROAD) scripts/power_split.tcl,power_split)

# an empty activity file, the workload's under a scope that is not in it,
# and a power limit that no layout of the block meets
power-split-case: $(FINAL_DEF) $(CORR_SPEF) $(POWER_ACTIVITY_FILE)
	mkdir -p $(CASE_DIR)
	: > $(CASE_DIR)/power_empty.saif
	$(call must_fail,power_empty,$(POWER_ENV) POWER_ACTIVITY="$(abspath $(CASE_DIR)/power_empty.saif) $(ACTIVITY_SCOPE)" \
	  POWER_OUT=$(abspath $(CASE_DIR)/power_empty.tsv) $(OPENROAD) scripts/power_split.tcl,^power_split: FAIL activity file .* is missing or empty)
	$(call must_fail,power_scope,$(POWER_ENV) POWER_ACTIVITY="$(abspath $(POWER_ACTIVITY_FILE)) tka_tb/no_dut" \
	  POWER_OUT=$(abspath $(CASE_DIR)/power_scope.tsv) $(OPENROAD) scripts/power_split.tcl,^power_split: FAIL no pin annotated .* at scope tka_tb/no_dut)
	$(call must_fail,power_over,$(POWER_ENV) POWER_CELLS_LIMIT_MW=1.0 POWER_ACTIVITY="$(abspath $(POWER_ACTIVITY_FILE)) $(ACTIVITY_SCOPE)" \
	  POWER_OUT=$(abspath $(CASE_DIR)/power_over.tsv) $(OPENROAD) scripts/power_split.tcl,^power_split: FAIL standard cells .* over 1.0 mW)

# Recovery targets of the layout: hold buffers by the class of path that
# they repair, at FF on the final layout's extraction, and the standard
# cells' area with fill, taps and spares left out.
.PHONY: hold-buffers cell-area recovery-cases extraction-gap
HOLD_BUFFER_LIMIT ?= 2400
CELL_AREA_LIMIT ?= 8876
SPARE_SHARE_PCT ?= 1 2

hold-buffers: $(FINAL_DEF) $(CORR_SPEF) scripts/hold_buffers.tcl scripts/read_routed.tcl
	$(call checked,hold_buffers,$(CORR_ENV) CORNER=FF HOLD_BUFFER_LIMIT=$(HOLD_BUFFER_LIMIT) \
	  CORR_OUT=$(abspath $(CORR_DIR)/hold_buffers.tsv) $(OPENROAD) scripts/hold_buffers.tcl,hold_buffers)

# the clock gates above input-capture registers, with what bounds a lead
# on each, hold at FF and setup at SS
.PHONY: port-leads
port-leads: $(FINAL_DEF) $(CORR_SPEF) scripts/port_leads.tcl scripts/read_routed.tcl
	$(call checked,port_leads_FF,$(CORR_ENV) CORNER=FF CORR_OUT=$(abspath $(CORR_DIR)/port_leads_FF.tsv) $(OPENROAD) scripts/port_leads.tcl,port_leads)
	$(call checked,port_leads_SS,$(CORR_ENV) CORNER=SS CORR_OUT=$(abspath $(CORR_DIR)/port_leads_SS.tsv) $(OPENROAD) scripts/port_leads.tcl,port_leads)

cell-area: $(FINAL_DEF) scripts/cell_area.tcl
	$(call checked,cell_area,tclsh scripts/cell_area.tcl $(KIT_TCL) $(FINAL_DEF) $(CELL_AREA_LIMIT) $(SPARE_SHARE_PCT),cell_area)

# each must fail under a limit that the layout cannot meet
recovery-cases: $(FINAL_DEF) $(CORR_SPEF)
	$(call must_fail,cell_area_over,tclsh scripts/cell_area.tcl $(KIT_TCL) $(FINAL_DEF) 1000,^cell_area: FAIL .* over 1000 um2)
	$(call must_fail,port_leads_unbudgeted,$(CORR_ENV) SDC=$(abspath tests/cases/clocks_only.sdc) CORNER=FF \
	  CORR_OUT=$(abspath $(CASE_DIR)/port_leads.tsv) $(OPENROAD) scripts/port_leads.tcl,^port_leads: FAIL no register end of an input path)
	$(call must_fail,spare_share_out,tclsh scripts/cell_area.tcl $(KIT_TCL) $(FINAL_DEF) 100000 0.1 0.5,^cell_area: FAIL spares .* outside 0.1% to 0.5%)
	$(call must_fail,hold_buffers_over,$(CORR_ENV) CORNER=FF HOLD_BUFFER_LIMIT=100 \
	  CORR_OUT=$(abspath $(CASE_DIR)/hold_buffers.tsv) $(OPENROAD) scripts/hold_buffers.tcl,^hold_buffers: FAIL .* over 100)

# the layout tool's own extraction of the routed layout against the flow's
extraction-gap: $(ROUTED_DEF) $(ROUTED_SPEF) scripts/extraction_gap.tcl scripts/layer_rc.tcl $(FLOW_SETTINGS)
	$(call checked,extraction_gap,$(ROUTED_ENV) GAP_SPEF=$(abspath $(CORR_DIR)/route_layout_tool.spef) \
	  $(LAYOUT) scripts/extraction_gap.tcl,extraction_gap)
