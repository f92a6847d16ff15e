include tools/tools.mk
include flow/flow.mk
include flow/handoff.mk
include tools/netlist_checks.mk
include tb/bench.mk
include scripts/checks.mk

.DEFAULT_GOAL := all
SIGNOFF_CONFIG := signoff/tka.toml
CI_DIR := build/ci

.PHONY: all test ci ci-function ci-early model signoff

all: layout

# what CI runs on every landing
test ci: tools-check ci-function ci-flow equiv scan-shift x-check scan-shift-case x-check-case ci-early

ci-function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants,coverage --out $(CI_DIR)/function

ci-early: $(DESIGN_DIR)/placed.def
	signoff run $(SIGNOFF_CONFIG) --early $(DESIGN_DIR)/placed.def --out $(CI_DIR)/early

model:
	$(MAKE) -C model

# the sign-off command, then the project's own checks and the hand-off
# views of the same layout
signoff: layout
	signoff run $(SIGNOFF_CONFIG) -j $(THREADS)
	$(MAKE) -k checks equiv scan-shift x-check handoff check-handoff
