include tools/tools.mk
include flow/flow.mk
include flow/handoff.mk
include tools/netlist_checks.mk
include tb/bench.mk
include scripts/checks.mk
include scripts/activity.mk

# the bench runs the core clock at the period that design.json gives it
BENCH_PERIOD := 1.0

.DEFAULT_GOAL := all
SIGNOFF_CONFIG := signoff/tka.toml
CI_DIR := build/ci

.PHONY: all test ci ci-function ci-early lanes16-figures model signoff release-checks spare-eco-trial timing-850

all: layout

# what CI runs on every landing
test ci: tools-check ci-function bench-lanes16 lanes16-figures ci-flow equiv scan-shift x-check scan-shift-case x-check-case ci-early

ci-function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants,coverage --out $(CI_DIR)/function

# The 16-lane workload's insertion figures against the bench's limit of
# 2.02 cycles, each miss listed in tb/pending, and an unlisted miss that
# must fail. The 32-lane figures have sign-off goals.
INSERT_LIMIT := 2.02
lanes16-figures:
	python3 scripts/insert_figures.py $(LANES16_DIR)/workload.log tb/pending lanes16 $(INSERT_LIMIT)
	@mkdir -p $(LANES16_DIR)/cases
	@if python3 scripts/insert_figures.py tests/cases/insert_figures_unlisted.log /dev/null lanes16 $(INSERT_LIMIT) \
	  > $(LANES16_DIR)/cases/unlisted.log 2>&1; then echo "lanes16-figures: an unlisted miss passed"; exit 1; fi
	grep "FAIL five_slots_one_leaf 2.0650 above 2.02 and not listed" $(LANES16_DIR)/cases/unlisted.log

ci-early: $(DESIGN_DIR)/placed.def
	signoff run $(SIGNOFF_CONFIG) --early $(DESIGN_DIR)/placed.def --out $(CI_DIR)/early

model:
	$(MAKE) -C model

# the sign-off command on the layout, then the project's own checks and
# the hand-off views
signoff: layout
	signoff run $(SIGNOFF_CONFIG) -j $(THREADS)
	$(MAKE) release-checks

# The project's checks on the released layout, with the measurements that
# the release's targets need: hold buffers by class, the standard-cell
# area with the spares' share, the SLVT share (in checks), the power split
# on the workload's activity, and the input-capture banks' clock leads.
release-checks:
	$(MAKE) -k checks guard-bands memory-leads path-classes ir-drop ir-drop-activity equiv scan-shift x-check \
	  handoff check-handoff timing-850 hold-buffers cell-area power-split power-split-case port-leads recovery-cases \
	  spare-eco-trial

# The same layout timed at the 850 MHz grade's core clock, timing only, from
# copies of the constraints with that period, so that a chip can run the
# block at either clock.
CONSTRAINTS_850 := build/constraints_850
$(CONSTRAINTS_850)/%.sdc: constraints/%.sdc
	mkdir -p $(@D)
	sed 's/^set core_period 1000$$/set core_period 1176/' $< > $@
	grep -q '^set core_period 1176$$' $@

timing-850: $(CONSTRAINTS_850)/tka_func.sdc $(CONSTRAINTS_850)/tka_shift.sdc $(DESIGN_DIR)/final.def
	signoff run $(SIGNOFF_CONFIG) -D constraints=$(CONSTRAINTS_850) --only slack -j $(THREADS) --out build/signoff_850

# The metal-only ECO of tests/cases on a copy of the released layout,
# judged against it by its own sign-off configuration. The ECO stage of
# the copy starts from the released ECO stage's database and extraction,
# put in place of its input, so that every cell, repair buffer and fill
# cell of the release stays; the sub-make must not remake them. The edit
# is a trial and is not released.
SPARE_TRIAL_DIR := build/spare_trial/tka
spare-eco-trial: $(DESIGN_DIR)/eco.odb $(DESIGN_DIR)/final.odb
	rm -rf $(SPARE_TRIAL_DIR)
	mkdir -p $(SPARE_TRIAL_DIR)
	cp $(DESIGN_DIR)/eco.odb $(SPARE_TRIAL_DIR)/recover.odb
	cp $(DESIGN_DIR)/eco.def $(SPARE_TRIAL_DIR)/recover.def
	cp $(DESIGN_DIR)/eco.spef $(SPARE_TRIAL_DIR)/recover.spef
	$(MAKE) DESIGN_DIR=$(SPARE_TRIAL_DIR) ECO_FILE=tests/cases/spare_eco_trial.tcl \
	  -o $(SPARE_TRIAL_DIR)/recover.odb -o $(SPARE_TRIAL_DIR)/recover.spef -o $(KIT_TCL) eco finish gds
	signoff run signoff/tka_spare_trial.toml -j $(THREADS) --out build/signoff_spare_trial

