HANDOFF_DIR := $(DESIGN_DIR)/handoff
HANDOFF_WORK := $(DESIGN_DIR)/handoff_work
HANDOFF_NAME := $(BLOCK)
HANDOFF_CORNERS := SS TT FF
HANDOFF_MODES := func shift
HANDOFF_VIEW = $(HANDOFF_DIR)/$(HANDOFF_NAME)$(1)
HANDOFF_SPEFS = $(foreach corner,$(HANDOFF_CORNERS),$(call HANDOFF_VIEW,_$(corner).spef))

# timing models of a mode, tka_SS.lib in the functional mode and tka_shift_SS.lib in scan shift
HANDOFF_MODELS = $(foreach corner,$(HANDOFF_CORNERS),$(call HANDOFF_VIEW,$(if $(filter func,$(1)),,_$(1))_$(corner).lib))
HANDOFF_VIEWS := $(call HANDOFF_VIEW,.gds) $(call HANDOFF_VIEW,.lef) $(call HANDOFF_VIEW,.v) \
  $(foreach mode,$(HANDOFF_MODES),$(call HANDOFF_MODELS,$(mode))) $(HANDOFF_SPEFS) \
  $(foreach mode,$(HANDOFF_MODES),$(call HANDOFF_VIEW,_$(mode).sdc))
HANDOFF_OPENROAD = openroad -threads $(THREADS) -no_init -no_splash -exit

.PHONY: handoff check-handoff check-handoff-case

handoff: $(HANDOFF_VIEWS)

# layout and netlist as routed
$(call HANDOFF_VIEW,.gds): $(DESIGN_DIR)/final.gds
	mkdir -p $(HANDOFF_DIR)
	cp $< $@

$(call HANDOFF_VIEW,.v): $(DESIGN_DIR)/final.odb
	mkdir -p $(HANDOFF_DIR)
	cp $(DESIGN_DIR)/final.v $@

$(call HANDOFF_VIEW,.lef): $(DESIGN_DIR)/final.odb flow/handoff_lef.tcl $(FLOW_SETTINGS)
	mkdir -p $(HANDOFF_DIR)
	$(call logged,handoff_lef,$(FLOW_ENV) HANDOFF_LEF=$(abspath $@) $(LAYOUT) flow/handoff_lef.tcl)
	grep "^handoff_lef:" $(LOG_DIR)/handoff_lef.log

# The kit's extraction rules hold a single process model, so the three
# corner files are copies of one extraction. The corners differ only in
# the libraries that time them.
$(HANDOFF_WORK)/$(HANDOFF_NAME).spef: $(DESIGN_DIR)/final.odb scripts/extract.tcl scripts/layer_rc.tcl $(KIT_TCL)
	mkdir -p $(HANDOFF_WORK)
	$(call logged,handoff_extract,env KIT=$(abspath $(KIT_TCL)) CORR_DEF=$(abspath $(DESIGN_DIR)/final.def) \
	  CORR_SPEF=$(abspath $@) $(HANDOFF_OPENROAD) scripts/extract.tcl)
	grep "^extract:" $(LOG_DIR)/handoff_extract.log

$(HANDOFF_DIR)/$(HANDOFF_NAME)_%.spef: $(HANDOFF_WORK)/$(HANDOFF_NAME).spef
	mkdir -p $(HANDOFF_DIR)
	cp $< $@

# Each corner's model has a session of its own, because with other
# corners loaded it takes the slowest corner's clock-to-output. The
# models of both modes are written from constraints without the inputs'
# driving cell, so that no arc can count it.
$(HANDOFF_WORK)/model_%.sdc: constraints/$(HANDOFF_NAME)_%.sdc
	mkdir -p $(HANDOFF_WORK)
	grep -v "^set_driving_cell" $< > $@

$(call HANDOFF_MODELS,func): $(HANDOFF_DIR)/$(HANDOFF_NAME)_%.lib: $(HANDOFF_DIR)/$(HANDOFF_NAME)_%.spef \
  $(HANDOFF_WORK)/model_func.sdc $(DESIGN_DIR)/final.odb flow/handoff_model.tcl tools/handoff_model.tcl $(FLOW_SETTINGS)
	$(call logged,handoff_model_$*,$(FLOW_ENV) SDC=$(abspath $(HANDOFF_WORK)/model_func.sdc) CORNER=$* \
	  HANDOFF_SPEF=$(abspath $<) HANDOFF_LIB=$(abspath $@) $(LAYOUT) flow/handoff_model.tcl)
	grep "^handoff_model:" $(LOG_DIR)/handoff_model_$*.log

$(call HANDOFF_MODELS,shift): $(HANDOFF_DIR)/$(HANDOFF_NAME)_shift_%.lib: $(HANDOFF_DIR)/$(HANDOFF_NAME)_%.spef \
  $(HANDOFF_WORK)/model_shift.sdc $(DESIGN_DIR)/final.odb flow/handoff_model.tcl tools/handoff_model.tcl $(FLOW_SETTINGS)
	$(call logged,handoff_model_shift_$*,$(FLOW_ENV) SDC=$(abspath $(HANDOFF_WORK)/model_shift.sdc) CORNER=$* \
	  HANDOFF_SPEF=$(abspath $<) HANDOFF_LIB=$(abspath $@) $(LAYOUT) flow/handoff_model.tcl)
	grep "^handoff_model:" $(LOG_DIR)/handoff_model_shift_$*.log

# constraints by mode, as the timer writes them on the routed layout
$(HANDOFF_DIR)/$(HANDOFF_NAME)_%.sdc: constraints/$(HANDOFF_NAME)_%.sdc $(HANDOFF_SPEFS) $(DESIGN_DIR)/final.odb \
  flow/handoff_sdc.tcl $(FLOW_SETTINGS)
	$(call logged,handoff_sdc_$*,$(FLOW_ENV) SDC=$(abspath $<) CORNERS="$(HANDOFF_CORNERS)" \
	  HANDOFF_SPEFS="$(abspath $(HANDOFF_SPEFS))" HANDOFF_SDC=$(abspath $@) $(LAYOUT) flow/handoff_sdc.tcl)
	grep "^handoff_sdc:" $(LOG_DIR)/handoff_sdc_$*.log

# Run a read-back into a log and show its lines. It fails on a non-zero
# exit and also where no PASS line was printed.
define handoff_read
mkdir -p $(LOG_DIR)
$(2) > $(LOG_DIR)/$(1).log 2>&1; status=$$?; \
grep -h "^check_handoff[a-z_]*:" $(LOG_DIR)/$(1).log; \
if [ $$status -ne 0 ]; then echo "$(1): exit $$status, see $(LOG_DIR)/$(1).log"; exit 1; fi; \
grep -q "^check_handoff[a-z_]*: PASS" $(LOG_DIR)/$(1).log || { echo "$(1): no verdict in $(LOG_DIR)/$(1).log"; exit 1; }
endef

# read-backs: $(call HANDOFF_ABSTRACT,views) and $(call HANDOFF_TIMING,netlist,parasitics,constraints)
HANDOFF_ABSTRACT = $(FLOW_ENV) HANDOFF_DIR=$(abspath $(1)) HANDOFF_NAME=$(HANDOFF_NAME) \
  HANDOFF_CORNERS="$(HANDOFF_CORNERS)" HANDOFF_MODES="$(HANDOFF_MODES)" $(LAYOUT) scripts/check_handoff.tcl
HANDOFF_TIMING = $(FLOW_ENV) HANDOFF_NETLIST=$(abspath $(1)) HANDOFF_SPEFS="$(abspath $(2))" HANDOFF_SDC=$(abspath $(3)) \
  $(HANDOFF_OPENROAD) scripts/check_handoff_timing.tcl
HANDOFF_CHECKS := scripts/check_handoff.tcl scripts/check_handoff_timing.tcl scripts/check_handoff_gds.py \
  scripts/check_handoff_flat.tcl

# Models against flat timing: a top holds the block once as the routed
# netlist with its parasitics, which also writes the top's constraints
# and each port's figures, and once as the mode's model at the corner,
# which is compared port by port. Both modes take their setup tolerance
# from the functional clock periods. The table of a model goes to
# compare_MODE_CORNER.tsv beside the flat figures, or to the file given.
# $(call HANDOFF_FLAT,views,mode,corner,view[,table])
HANDOFF_COMPARE := $(HANDOFF_WORK)/flat
HANDOFF_STA = sta -threads $(THREADS) -no_init -no_splash -exit
HANDOFF_FLAT = env KIT=$(abspath $(KIT_TCL)) BLOCK_DIR=$(abspath $(BLOCK_DIR)) HANDOFF_DIR=$(abspath $(1)) \
  HANDOFF_NAME=$(HANDOFF_NAME) MODE=$(2) CORNER=$(3) COMPARE_VIEW=$(4) COMPARE_DIR=$(abspath $(HANDOFF_COMPARE)) \
  $(if $(5),COMPARE_TABLE=$(abspath $(5))) $(HANDOFF_STA) scripts/check_handoff_flat.tcl
HANDOFF_FLAT_FIGURES := $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_COMPARE)/flat_$(mode)_$(corner).tsv))
HANDOFF_FLAT_INPUTS := $(call HANDOFF_VIEW,.v) $(call HANDOFF_VIEW,_func.sdc) scripts/check_handoff_flat.tcl \
  $(BLOCK_DIR)/setup.tcl $(KIT_TCL)

$(HANDOFF_COMPARE)/flat_func_%.tsv: $(HANDOFF_DIR)/$(HANDOFF_NAME)_%.spef $(HANDOFF_FLAT_INPUTS)
	$(call logged,handoff_flat_func_$*,$(call HANDOFF_FLAT,$(HANDOFF_DIR),func,$*,flat))
	grep "^check_handoff_flat:" $(LOG_DIR)/handoff_flat_func_$*.log

$(HANDOFF_COMPARE)/flat_shift_%.tsv: $(HANDOFF_DIR)/$(HANDOFF_NAME)_%.spef $(call HANDOFF_VIEW,_shift.sdc) $(HANDOFF_FLAT_INPUTS)
	$(call logged,handoff_flat_shift_$*,$(call HANDOFF_FLAT,$(HANDOFF_DIR),shift,$*,flat))
	grep "^check_handoff_flat:" $(LOG_DIR)/handoff_flat_shift_$*.log

# one read-back of a mode's model a corner, each line of its own
define handoff_model_read
$(call handoff_read,check_handoff_flat_$(1)_$(2),$(call HANDOFF_FLAT,$(HANDOFF_DIR),$(1),$(2),model))

endef

# The parasitics are read once, in the functional mode's session.
check-handoff: $(HANDOFF_VIEWS) $(HANDOFF_CHECKS) $(HANDOFF_FLAT_FIGURES)
	$(call handoff_read,check_handoff,$(call HANDOFF_ABSTRACT,$(HANDOFF_DIR)))
	$(call handoff_read,check_handoff_gds,python3 scripts/check_handoff_gds.py $(call HANDOFF_VIEW,.gds) $(call HANDOFF_VIEW,.lef))
	$(call handoff_read,check_handoff_func,$(call HANDOFF_TIMING,$(call HANDOFF_VIEW,.v),$(HANDOFF_SPEFS),$(call HANDOFF_VIEW,_func.sdc)))
	$(call handoff_read,check_handoff_shift,$(call HANDOFF_TIMING,$(call HANDOFF_VIEW,.v),,$(call HANDOFF_VIEW,_shift.sdc)))
	$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(call handoff_model_read,$(mode),$(corner))))

# Each case copies the views with one of them made bad by a script of
# tests/cases, and the read-back must fail on it for the reason given.
HANDOFF_CASES := $(HANDOFF_WORK)/cases

define handoff_case
rm -rf $(HANDOFF_CASES)/$(1)
mkdir -p $(HANDOFF_CASES)/$(1) $(LOG_DIR)
ln -s $(abspath $(filter-out %/$(2),$(HANDOFF_VIEWS))) $(HANDOFF_CASES)/$(1)
tclsh tests/cases/handoff_$(3).tcl $(HANDOFF_DIR)/$(2) $(HANDOFF_CASES)/$(1)/$(2) $(4)
endef

# $(call handoff_must_fail,case,expected line,read-back)
comma := ,
define handoff_must_fail
if $(3) > $(LOG_DIR)/case_$(1).log 2>&1; then echo "$(1): the read-back passed a bad view"; exit 1; fi
grep "$(2)" $(LOG_DIR)/case_$(1).log || { echo "$(1): the read-back failed for another reason, see $(LOG_DIR)/case_$(1).log"; exit 1; }
endef

check-handoff-case: $(HANDOFF_VIEWS) $(HANDOFF_CHECKS) $(HANDOFF_COMPARE)/flat_func_SS.tsv $(HANDOFF_COMPARE)/flat_func_FF.tsv \
  $(HANDOFF_COMPARE)/flat_shift_FF.tsv $(wildcard tests/cases/handoff_*)
	$(call handoff_case,box_outline,$(HANDOFF_NAME).lef,box_outline)
	$(call handoff_must_fail,box_outline,^check_handoff: FAIL $(HANDOFF_NAME).lef has an outline that is a plain rectangle$$,\
	  $(call HANDOFF_ABSTRACT,$(HANDOFF_CASES)/box_outline))
	$(call handoff_case,pin_on_notch,$(HANDOFF_NAME).lef,pin_on_notch)
	$(call handoff_must_fail,pin_on_notch,^check_handoff: FAIL pin .* sits on the notch edge$$,\
	  $(call HANDOFF_ABSTRACT,$(HANDOFF_CASES)/pin_on_notch))
	$(call handoff_case,truncated_model,$(HANDOFF_NAME)_SS.lib,truncated)
	$(call handoff_must_fail,truncated_model,^check_handoff: FAIL $(HANDOFF_NAME)_SS.lib is unreadable,\
	  $(call HANDOFF_ABSTRACT,$(HANDOFF_CASES)/truncated_model))
	$(call handoff_case,truncated_gds,$(HANDOFF_NAME).gds,truncated)
	$(call handoff_must_fail,truncated_gds,^check_handoff_gds: FAIL $(HANDOFF_NAME).gds is unreadable,\
	  python3 scripts/check_handoff_gds.py $(HANDOFF_CASES)/truncated_gds/$(HANDOFF_NAME).gds $(call HANDOFF_VIEW,.lef))
	$(call handoff_case,unannotated,$(HANDOFF_NAME)_SS.spef,unannotated)
	$(call handoff_must_fail,unannotated,^check_handoff_timing: FAIL $(HANDOFF_NAME)_SS.spef leaves loaded drivers unannotated: 1 ,\
	  $(call HANDOFF_TIMING,$(call HANDOFF_VIEW,.v),$(HANDOFF_CASES)/unannotated/$(HANDOFF_NAME)_SS.spef,$(call HANDOFF_VIEW,_func.sdc)))
	$(call handoff_must_fail,sourced_sdc,^check_handoff_timing: FAIL handoff_sourced.sdc sources another file,\
	  $(call HANDOFF_TIMING,$(call HANDOFF_VIEW,.v),,tests/cases/handoff_sourced.sdc))
	$(call handoff_case,shifted_model,$(HANDOFF_NAME)_SS.lib,short_checks,setup_rising 40 cand_* bnd_*)
	$(call handoff_must_fail,shifted_model,^check_handoff_flat: func SS west [^ ]* input setup [a-z]*: .*$(comma) outside$$,\
	  $(call HANDOFF_FLAT,$(HANDOFF_CASES)/shifted_model,func,SS,model,$(HANDOFF_CASES)/shifted_model/compare.tsv))
	$(call handoff_case,short_scan_hold,$(HANDOFF_NAME)_shift_FF.lib,short_checks,hold_rising 20 scan_in*)
	$(call handoff_must_fail,short_scan_hold,^check_handoff_flat: shift FF test scan_in[^ ]* input hold [a-z]*: .*$(comma) outside$$,\
	  $(call HANDOFF_FLAT,$(HANDOFF_CASES)/short_scan_hold,shift,FF,model,$(HANDOFF_CASES)/short_scan_hold/compare.tsv))
	$(call handoff_case,late_output,$(HANDOFF_NAME)_FF.lib,short_checks,rising_edge:early -6 bnd_data[6])
	$(call handoff_must_fail,late_output,^check_handoff_flat: func FF west bnd_data\[6\] clock-to-output early [a-z]*: .*$(comma) outside$$,\
	  $(call HANDOFF_FLAT,$(HANDOFF_CASES)/late_output,func,FF,model,$(HANDOFF_CASES)/late_output/compare.tsv))
