BLOCK ?= tka
BLOCK_DIR := blocks/$(BLOCK)
include $(BLOCK_DIR)/block.mk

DESIGN_DIR ?= build/$(BLOCK)
PYTHON_EXE ?= python3
KIT_DIR ?= build/kit
KIT_TCL := $(KIT_DIR)/kit.tcl
LOG_DIR := $(DESIGN_DIR)/logs

FLOW_ENV = env KIT=$(abspath $(KIT_TCL)) BLOCK_DIR=$(abspath $(BLOCK_DIR)) DESIGN_DIR=$(abspath $(DESIGN_DIR)) \
  SDC=$(abspath $(SDC))
FLOW_SETTINGS := $(BLOCK_DIR)/setup.tcl $(BLOCK_DIR)/layer_rc.tcl flow/setup.tcl flow/wire_rc.tcl $(KIT_TCL) $(SDC)

# run a command into a log, and show the log's end when it fails
define logged
mkdir -p $(LOG_DIR)
$(2) > $(LOG_DIR)/$(1).log 2>&1 || { tail -n 40 $(LOG_DIR)/$(1).log; exit 1; }
endef

.PHONY: kit synth floorplan scan global-place stitch place cts groute route recover eco finish gds picture layout ir-estimate check-floorplan check-floorplan-case check-kit-case check-layout-cases check-eco-case ci-flow ir-drop

kit: $(KIT_TCL)
$(KIT_TCL): flow/kit_setup.tcl
	tclsh flow/kit_setup.tcl $(KIT_DIR)

synth: $(DESIGN_DIR)/synth.v
$(DESIGN_DIR)/synth.v: $(KIT_TCL) $(RTL_FILES) $(SDC) tools/synth.tcl $(BLOCK_DIR)/block.mk
	$(call logged,synth,$(SYNTHESIS) kit $(KIT_TCL) sdc $(SDC) lanes $(LANES) setup_margin $(GUARD_BAND_SYNTHESIS) \
	  out $(DESIGN_DIR) rtl "$(RTL_FILES)")
	cat $(DESIGN_DIR)/synth_results.txt $(DESIGN_DIR)/synth_summary.txt

floorplan: $(DESIGN_DIR)/floorplan.odb
$(DESIGN_DIR)/floorplan.odb: $(DESIGN_DIR)/synth.v flow/floorplan.tcl $(BLOCK_DIR)/floorplan.tcl $(FLOW_SETTINGS)
	$(call logged,floorplan,$(FLOW_ENV) $(LAYOUT) flow/floorplan.tcl)

scan: $(DESIGN_DIR)/scan.odb
$(DESIGN_DIR)/scan.odb: $(DESIGN_DIR)/floorplan.odb flow/scan_replace.tcl $(FLOW_SETTINGS)
	$(call logged,scan,$(FLOW_ENV) $(LAYOUT) flow/scan_replace.tcl)
	grep "^scan_replace:" $(LOG_DIR)/scan.log

global-place: $(DESIGN_DIR)/global.odb
$(DESIGN_DIR)/global.odb: $(DESIGN_DIR)/scan.odb flow/global_place.tcl $(FLOW_SETTINGS)
	$(call logged,global_place,$(FLOW_ENV) $(LAYOUT) flow/global_place.tcl)

# chains by location, after the first global placement
stitch: $(DESIGN_DIR)/stitched.odb
$(DESIGN_DIR)/stitched.odb: $(DESIGN_DIR)/global.odb flow/scan_stitch.tcl flow/scan_trace.tcl $(FLOW_SETTINGS)
	$(call logged,scan_stitch,$(FLOW_ENV) $(LAYOUT) flow/scan_stitch.tcl)
	grep "^scan_stitch:" $(LOG_DIR)/scan_stitch.log

place: $(DESIGN_DIR)/placed.def
$(DESIGN_DIR)/placed.def: $(DESIGN_DIR)/stitched.odb flow/place.tcl flow/spare_cells.tcl $(FLOW_SETTINGS)
	$(call logged,place,$(FLOW_ENV) $(LAYOUT) flow/place.tcl)
	cat $(DESIGN_DIR)/reports/placed_summary.txt

# from the clock tree on, setup is repaired at SS and hold at FF in one session
TWO_CORNERS = CORNERS="SS FF"
STAGE_SCRIPTS := flow/timing_reports.tcl flow/scan_trace.tcl flow/scan_reorder.tcl

cts: $(DESIGN_DIR)/cts.odb
$(DESIGN_DIR)/cts.odb: $(DESIGN_DIR)/placed.def flow/cts.tcl $(BLOCK_DIR)/clock.tcl $(STAGE_SCRIPTS) $(FLOW_SETTINGS)
	$(call logged,cts,$(FLOW_ENV) $(TWO_CORNERS) $(LAYOUT) flow/cts.tcl)
	cat $(DESIGN_DIR)/reports/cts_summary.txt

groute: $(DESIGN_DIR)/groute.odb
$(DESIGN_DIR)/groute.odb: $(DESIGN_DIR)/cts.odb flow/groute.tcl tools/net_layers.tcl tools/rule_estimates.tcl $(STAGE_SCRIPTS) \
  $(FLOW_SETTINGS)
	$(call logged,groute,$(FLOW_ENV) $(TWO_CORNERS) $(LAYOUT) flow/groute.tcl)
	grep "^Total  \|GRT-9011" $(LOG_DIR)/groute.log | head -n 2
	cat $(DESIGN_DIR)/reports/groute_summary.txt

route: $(DESIGN_DIR)/route.odb
$(DESIGN_DIR)/route.odb: $(DESIGN_DIR)/groute.odb flow/route.tcl tools/router.tcl tools/rule_estimates.tcl $(FLOW_SETTINGS)
	$(call logged,route,$(FLOW_ENV) $(TWO_CORNERS) $(LAYOUT) flow/route.tcl)
	grep "^route:" $(LOG_DIR)/route.log

# the routed layout extracted as sign-off extracts it, for the ECO stage
$(DESIGN_DIR)/route.spef: $(DESIGN_DIR)/route.odb scripts/extract.tcl scripts/layer_rc.tcl $(KIT_TCL)
	$(call logged,route_extract,env KIT=$(abspath $(KIT_TCL)) CORR_DEF=$(DESIGN_DIR)/route.def CORR_SPEF=$@ \
	  openroad -threads $(THREADS) -no_init -no_splash -exit scripts/extract.tcl)

# Threshold and hold-buffer recovery on the routed layout in two passes,
# each timed on the sign-off extraction of the layout before it. The
# second pass takes hold buffers that the first pass's guard kept.
EXTRACT = env KIT=$(abspath $(KIT_TCL)) CORR_DEF=$(1) CORR_SPEF=$(2) openroad -threads $(THREADS) -no_init -no_splash -exit \
  scripts/extract.tcl
RECOVER = $(FLOW_ENV) $(TWO_CORNERS) RECOVER_FROM=$(1) RECOVER_TO=$(2) RECOVER_SPEF=$(abspath $(DESIGN_DIR)/$(1).spef) \
  $(LAYOUT) flow/recover.tcl

recover: $(DESIGN_DIR)/recover.odb
$(DESIGN_DIR)/recover_1.odb: $(DESIGN_DIR)/route.odb $(DESIGN_DIR)/route.spef flow/recover.tcl tools/router.tcl $(FLOW_SETTINGS)
	$(call logged,recover_1,$(call RECOVER,route,recover_1))
	grep "^recover:" $(LOG_DIR)/recover_1.log

$(DESIGN_DIR)/recover_1.spef: $(DESIGN_DIR)/recover_1.odb scripts/extract.tcl scripts/layer_rc.tcl $(KIT_TCL)
	$(call logged,recover_1_extract,$(call EXTRACT,$(DESIGN_DIR)/recover_1.def,$@))

$(DESIGN_DIR)/recover.odb: $(DESIGN_DIR)/recover_1.odb $(DESIGN_DIR)/recover_1.spef
	$(call logged,recover,$(call RECOVER,recover_1,recover))
	grep "^recover:" $(LOG_DIR)/recover.log

$(DESIGN_DIR)/recover.spef: $(DESIGN_DIR)/recover.odb scripts/extract.tcl scripts/layer_rc.tcl $(KIT_TCL)
	$(call logged,recover_extract,$(call EXTRACT,$(DESIGN_DIR)/recover.def,$@))

# repair on extracted wires, routed again where it changed anything, with
# the block's edits or those of another ECO file
ECO_FILE ?= $(BLOCK_DIR)/eco.tcl
ECO_EXTRACT = openroad -threads $(THREADS) -no_init -no_splash -exit
eco: $(DESIGN_DIR)/eco.odb
$(DESIGN_DIR)/eco.odb: $(DESIGN_DIR)/recover.odb $(DESIGN_DIR)/recover.spef flow/eco.tcl $(ECO_FILE) \
  tools/router.tcl tools/repair.tcl scripts/extract.tcl scripts/layer_rc.tcl $(STAGE_SCRIPTS) $(FLOW_SETTINGS)
	$(call logged,eco,$(FLOW_ENV) $(TWO_CORNERS) ECO_SPEF=$(abspath $(DESIGN_DIR)/recover.spef) ECO_FILE=$(abspath $(ECO_FILE)) \
	  ECO_EXTRACT="$(ECO_EXTRACT)" $(LAYOUT) flow/eco.tcl)
	grep "^eco:" $(LOG_DIR)/eco.log
	cat $(DESIGN_DIR)/reports/eco_changes.txt

finish: $(DESIGN_DIR)/final.odb
$(DESIGN_DIR)/final.odb: $(DESIGN_DIR)/eco.odb flow/finish.tcl flow/scan_trace.tcl flow/fill_check.tcl flow/spare_map.tcl $(FLOW_SETTINGS)
	$(call logged,finish,$(FLOW_ENV) $(LAYOUT) flow/finish.tcl)
	grep "^finish:" $(LOG_DIR)/finish.log

gds: $(DESIGN_DIR)/final.gds
$(DESIGN_DIR)/final.gds: $(DESIGN_DIR)/final.odb scripts/gds_merge.py $(KIT_TCL)
	$(call logged,gds,python3 scripts/gds_merge.py $(KIT_TCL) $(DESIGN_DIR)/final.def $@)
	grep "^gds_merge:" $(LOG_DIR)/gds.log

picture: $(DESIGN_DIR)/layout.png
$(DESIGN_DIR)/layout.png: $(DESIGN_DIR)/final.odb scripts/layout_picture.tcl scripts/mark_spares.py $(KIT_TCL)
	$(call logged,picture,env QT_QPA_PLATFORM=offscreen KIT=$(abspath $(KIT_TCL)) PICTURE_DEF=$(DESIGN_DIR)/final.def \
	  PICTURE_PNG=$@ openroad -threads $(THREADS) -no_init -exit scripts/layout_picture.tcl)
	$(PYTHON_EXE) scripts/mark_spares.py $@ $(DESIGN_DIR)/reports/spare_map.txt \
	  $$(awk '/^layout_picture: die/ {print $$5, $$6}' $(LOG_DIR)/picture.log)

layout: gds picture

# static drop at the typical corner on the placed design, an estimate
ir-estimate: $(DESIGN_DIR)/placed.def flow/ir_estimate.tcl
	$(call logged,ir_estimate,$(FLOW_ENV) CORNER=TT $(LAYOUT) flow/ir_estimate.tcl)
	grep "^Net\|^Total power\|^Worstcase IR\|^Percentage" $(LOG_DIR)/ir_estimate.log

# The routed layout's drop with the specification's macro power, and with
# that power scaled from the 850 MHz clock it was given for to the present one.
define ir_final
$(call logged,ir_final_x$(1),$(FLOW_ENV) CORNER=TT IR_STAGE=final IR_MACRO_SCALE=$(1) $(LAYOUT) flow/ir_estimate.tcl)
grep "^ir_estimate:\|^Net\|^Worstcase IR\|^Percentage" $(LOG_DIR)/ir_final_x$(1).log
endef

ir-drop: $(DESIGN_DIR)/final.odb flow/ir_estimate.tcl
	$(call ir_final,1.0)
	$(call ir_final,1.176)

FLOORPLAN_CHECK = env KIT=$(abspath $(KIT_TCL)) BLOCK_DIR=$(abspath $(BLOCK_DIR)) \
  openroad -threads $(THREADS) -no_init -exit scripts/check_floorplan.tcl

check-floorplan: $(DESIGN_DIR)/placed.def
	CHECK_DEF=$(DESIGN_DIR)/placed.def $(FLOORPLAN_CHECK) > $(LOG_DIR)/check_floorplan.log 2>&1 \
	  || { grep "^FAIL\|^check_floorplan" $(LOG_DIR)/check_floorplan.log; exit 1; }
	grep "^die\|^macro\|^utilization\|^pins\|^scan\|^check_floorplan" $(LOG_DIR)/check_floorplan.log

# the check must fail on a placed design with a pin moved to the north edge
check-floorplan-case: $(DESIGN_DIR)/placed.def
	mkdir -p $(DESIGN_DIR)/cases
	env KIT=$(abspath $(KIT_TCL)) CASE_IN=$(DESIGN_DIR)/placed.def CASE_OUT=$(DESIGN_DIR)/cases/pin_on_north_edge.def \
	  openroad -threads $(THREADS) -no_init -exit tests/cases/pin_on_north_edge.tcl > $(LOG_DIR)/case_pin_on_north_edge.log 2>&1
	if CHECK_DEF=$(DESIGN_DIR)/cases/pin_on_north_edge.def $(FLOORPLAN_CHECK) \
	  > $(LOG_DIR)/check_floorplan_case.log 2>&1; then \
	  echo "check_floorplan passed a pin on the north edge"; exit 1; fi
	grep "^FAIL port cand_valid" $(LOG_DIR)/check_floorplan_case.log

# the chain trace and the fill check must fail on a broken chain and an emptied site
LAYOUT_CASES = broken_scan_chain unfilled_row
check-layout-cases: $(DESIGN_DIR)/final.odb
	mkdir -p $(DESIGN_DIR)/cases
	for case in $(LAYOUT_CASES); do \
	  if $(FLOW_ENV) $(LAYOUT) tests/cases/$$case.tcl > $(LOG_DIR)/case_$$case.log 2>&1; then \
	    echo "$$case passed a bad layout"; exit 1; fi; \
	  grep "^Error: $$case.tcl" $(LOG_DIR)/case_$$case.log || { tail -n 20 $(LOG_DIR)/case_$$case.log; exit 1; }; \
	done

# the ECO stage must stop on a metal-only edit that also swaps a cell
ECO_CASE_DIR := $(DESIGN_DIR)/cases/eco
check-eco-case: $(DESIGN_DIR)/recover.odb $(DESIGN_DIR)/recover.spef
	mkdir -p $(ECO_CASE_DIR)
	ln -sf $(abspath $(DESIGN_DIR)/recover.odb) $(ECO_CASE_DIR)/recover.odb
	if $(FLOW_ENV) DESIGN_DIR=$(abspath $(ECO_CASE_DIR)) $(TWO_CORNERS) ECO_SPEF=$(abspath $(DESIGN_DIR)/recover.spef) \
	  ECO_EXTRACT="$(ECO_EXTRACT)" ECO_FILE=$(abspath tests/cases/spare_eco_resized.tcl) $(LAYOUT) flow/eco.tcl > $(LOG_DIR)/case_spare_eco_resized.log 2>&1; then \
	  echo "the ECO stage passed a metal-only edit with a swapped cell"; exit 1; fi
	grep "eco.tcl: the metal-only edit changed 1 cells$$" $(LOG_DIR)/case_spare_eco_resized.log

# the kit set-up must refuse a platform that bars more than it allows
check-kit-case:
	mkdir -p $(KIT_DIR)/case
	tclsh tests/cases/kit_platform_bars_more.tcl $(KIT_DIR)/case
	if env FLOW_HOME=$(abspath $(KIT_DIR)/case) tclsh flow/kit_setup.tcl $(KIT_DIR)/case/kit > $(KIT_DIR)/case.log 2>&1; then \
	  echo "kit_setup passed a bad platform"; exit 1; fi
	grep "^kit_setup: the set-up allows what the platform bars: BUFx4_ASAP7_75t_L.*clock layers M4 to M7" $(KIT_DIR)/case.log

ci-flow: check-floorplan check-floorplan-case check-kit-case
