BENCH_DIR := build/tb
BENCH_TOP := tka_tb
BENCH_PERIOD := 1.176
BENCH_DESIGN := design.json

bench_json = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(BENCH_DESIGN)"))$(1)))')

BENCH_RTL := $(call bench_json,["files"])
BENCH_SOURCES := $(call bench_json,["bench"]["files"])
BENCH_MODELS := $(wildcard tb/sram/*.sv) $(wildcard tb/cells/*.sv)
BENCH_ALL := $(BENCH_RTL) $(BENCH_MODELS) $(BENCH_SOURCES)

# a run passes when its last line ahead of the simulator's own closing
# lines is BENCH PASS and nothing failed
define bench_verdict
failed=0; \
while read -r args; do \
  name=$$(echo "$$args" | tr -d '+' | tr ' ' ','); \
  log=$(1)/$$name.log; \
  $(2) $$args +period_ns=$(BENCH_PERIOD) > $$log 2>&1; \
  code=$$?; \
  last=$$(grep -v -e '^- ' -e '^FIGURE ' -e '^ *$$' -e 'warning' $$log | tail -n 1); \
  if [ $$code -eq 0 ] && [ "$$last" = "BENCH PASS" ] && ! grep -q -e 'BENCH FAIL' -e '%Error' $$log; then \
    echo "pass  $$args"; \
  else \
    echo "FAIL  $$args  (see $$log)"; \
    failed=1; \
  fi; \
done < $(BENCH_DIR)/runs.txt; \
exit $$failed
endef

.PHONY: bench bench-fourstate bench-lanes16 bench-lanes24 bench-broken

$(BENCH_DIR)/runs.txt: $(BENCH_DESIGN)
	@mkdir -p $(@D)
	python3 -c 'import json; print("\n".join(json.load(open("$<"))["bench"]["plusargs"]))' > $@

$(BENCH_DIR)/verilator/$(BENCH_TOP): $(BENCH_ALL)
	@mkdir -p $(@D)
	$(call SIM_VERILATOR,$(BENCH_TOP),$(@D),$(BENCH_ALL)) > $(@D)/build.log 2>&1 || { tail -n 20 $(@D)/build.log; exit 1; }

bench: $(BENCH_DIR)/verilator/$(BENCH_TOP) $(BENCH_DIR)/runs.txt
	@$(call bench_verdict,$(BENCH_DIR)/verilator,$(BENCH_DIR)/verilator/$(BENCH_TOP))

bench-fourstate: $(BENCH_DIR)/runs.txt
	@mkdir -p $(BENCH_DIR)/fourstate
	@$(call bench_verdict,$(BENCH_DIR)/fourstate,$(call SIM_FOURSTATE,$(BENCH_TOP),$(BENCH_DIR)/fourstate,$(BENCH_ALL)))

# a copy of the top with LANES set to 16, and the bench told the same
LANES16_DIR := $(BENCH_DIR)/lanes16
LANES16_ALL := $(filter-out rtl/tka_top.sv,$(BENCH_RTL)) $(LANES16_DIR)/tka_top.sv $(BENCH_MODELS) +define+TKA_LANES=16 $(BENCH_SOURCES)

bench-lanes16:
	@mkdir -p $(LANES16_DIR)
	sed -E 's/(parameter int LANES = )[0-9]+/\116/' rtl/tka_top.sv > $(LANES16_DIR)/tka_top.sv
	grep -q 'parameter int LANES = 16' $(LANES16_DIR)/tka_top.sv
	$(call SIM_VERILATOR,$(BENCH_TOP),$(LANES16_DIR),$(LANES16_ALL)) > $(LANES16_DIR)/build.log 2>&1 || { tail -n 20 $(LANES16_DIR)/build.log; exit 1; }
	$(LANES16_DIR)/$(BENCH_TOP) +test=workload +period_ns=$(BENCH_PERIOD) > $(LANES16_DIR)/workload.log 2>&1; \
	grep '^FIGURE' $(LANES16_DIR)/workload.log; \
	grep -v -e '^- ' -e '^FIGURE ' $(LANES16_DIR)/workload.log | tail -n 1 | grep -qx 'BENCH PASS' || { echo "FAIL  16-lane workload (see $(LANES16_DIR)/workload.log)"; exit 1; }
	@echo "pass  16-lane workload"

# LANES = 24 must stop at elaboration on the design's own check
LANES24_DIR := $(BENCH_DIR)/lanes24

bench-lanes24:
	@mkdir -p $(LANES24_DIR)
	sed -E 's/(parameter int LANES = )[0-9]+/\124/' rtl/tka_top.sv > $(LANES24_DIR)/tka_top.sv
	grep -q 'parameter int LANES = 24' $(LANES24_DIR)/tka_top.sv
	@if $(call SIM_VERILATOR,$(BENCH_TOP),$(LANES24_DIR),$(filter-out rtl/tka_top.sv,$(BENCH_RTL)) $(LANES24_DIR)/tka_top.sv $(BENCH_MODELS) $(BENCH_SOURCES)) > $(LANES24_DIR)/build.log 2>&1; then \
	  echo "FAIL  LANES = 24 elaborated"; exit 1; \
	fi
	grep -q tka_dot_lanes_must_be_16_or_32 $(LANES24_DIR)/build.log || { echo "FAIL  LANES = 24 stopped for another reason (see $(LANES24_DIR)/build.log)"; exit 1; }
	@echo "pass  LANES = 24 does not elaborate"

# the sorter's tie rule inverted in a copy: the bench must fail on it
BROKEN_DIR := $(BENCH_DIR)/broken

bench-broken: $(BENCH_DIR)/runs.txt
	@mkdir -p $(BROKEN_DIR)
	sed -E 's/(_vid) < (fill_vid)/\1 > \2/' rtl/tka_sorter.sv > $(BROKEN_DIR)/tka_sorter.sv
	! cmp -s rtl/tka_sorter.sv $(BROKEN_DIR)/tka_sorter.sv
	$(call SIM_VERILATOR,$(BENCH_TOP),$(BROKEN_DIR),$(filter-out rtl/tka_sorter.sv,$(BENCH_RTL)) $(BROKEN_DIR)/tka_sorter.sv $(BENCH_MODELS) $(BENCH_SOURCES)) > $(BROKEN_DIR)/build.log 2>&1 || { tail -n 20 $(BROKEN_DIR)/build.log; exit 1; }
	@if ( $(call bench_verdict,$(BROKEN_DIR),$(BROKEN_DIR)/$(BENCH_TOP)) ); then \
	  echo "FAIL  the bench passed a design with the tie rule inverted"; exit 1; \
	fi
	@echo "pass  the bench failed the broken copy"
