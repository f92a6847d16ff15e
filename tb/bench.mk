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

.PHONY: bench bench-fourstate bench-lanes16 bench-lanes24 bench-broken bench-invariants bench-cases bench-proof bench-proof-cases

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

# a copy of the RTL with one file changed by sed, built with the bench,
# $(call bench_copy,folder,file,sed arguments,more sources)
define bench_copy
mkdir -p $(1)
sed $(3) rtl/$(2) > $(1)/$(2)
! cmp -s rtl/$(2) $(1)/$(2)
$(call SIM_VERILATOR,$(BENCH_TOP),$(1),$(filter-out rtl/$(2),$(BENCH_RTL)) $(1)/$(2) $(BENCH_MODELS) $(4) $(BENCH_SOURCES)) > $(1)/build.log 2>&1 || { tail -n 20 $(1)/build.log; exit 1; }
endef

# the sorter's tie rule inverted in a copy: the bench must fail on it
BROKEN_DIR := $(BENCH_DIR)/broken

bench-broken: $(BENCH_DIR)/runs.txt
	$(call bench_copy,$(BROKEN_DIR),tka_sorter.sv,-E 's/(_vid) < (fill_vid)/\1 > \2/')
	@if ( $(call bench_verdict,$(BROKEN_DIR),$(BROKEN_DIR)/$(BENCH_TOP)) ); then \
	  echo "FAIL  the bench passed a design with the tie rule inverted"; exit 1; \
	fi
	@echo "pass  the bench failed the broken copy"

# every run again with the assertions on internal signals that keep three
# drawn mutants from reaching a port
INVARIANT_DIR := $(BENCH_DIR)/invariants
INVARIANT_SOURCES := --assert $(wildcard tb/invariants/*.sv)

bench-invariants: $(BENCH_DIR)/runs.txt
	@mkdir -p $(INVARIANT_DIR)
	$(call SIM_VERILATOR,$(BENCH_TOP),$(INVARIANT_DIR),$(BENCH_RTL) $(BENCH_MODELS) $(INVARIANT_SOURCES) $(BENCH_SOURCES)) > $(INVARIANT_DIR)/build.log 2>&1 || { tail -n 20 $(INVARIANT_DIR)/build.log; exit 1; }
	@$(call bench_verdict,$(INVARIANT_DIR),$(INVARIANT_DIR)/$(BENCH_TOP))

# bad inputs in tests/cases/, each of which must fail the runs for its own reason
BENCH_CASES := bound_after_completion init_after_bound invariant_back_to_back invariant_empty_nodes invariant_first_beat \
  irq_enable_bit3_ignored sorter_drops_repeated_id short_load_last_row bound_lowest_slot_first

bound_after_completion_FILE := tka_bound_bcast.sv
bound_after_completion_REASON := first presented .* after its completion
init_after_bound_FILE := tka_qvec_store.sv
init_after_bound_REASON := had not left the holding register
invariant_back_to_back_FILE := tka_insert.sv
invariant_back_to_back_REASON := held_row_used_one_cycle_after_load
invariant_back_to_back_MORE := $(INVARIANT_SOURCES)
invariant_empty_nodes_FILE := tka_insert.sv
invariant_empty_nodes_REASON := node23_holds_leaf_14_or_15
invariant_empty_nodes_MORE := $(INVARIANT_SOURCES)
invariant_first_beat_FILE := tka_rerank.sv
invariant_first_beat_REASON := kept_score_sums_every_beat
invariant_first_beat_MORE := $(INVARIANT_SOURCES)
irq_enable_bit3_ignored_FILE := tka_regs.sv
irq_enable_bit3_ignored_REASON := error flag 3 alone: irq 0
sorter_drops_repeated_id_FILE := tka_sorter.sv
sorter_drops_repeated_id_REASON := sent in three records came back 1 times
short_load_last_row_FILE := tka_qload.sv
short_load_last_row_REASON := result [0-9]* of slot 16 (query
bound_lowest_slot_first_FILE := tka_bound_bcast.sv
bound_lowest_slot_first_REASON := bound messages in slot order

bench-cases: $(addprefix bench-case-,$(BENCH_CASES))

bench-case-%: $(BENCH_DIR)/runs.txt
	$(call bench_copy,$(BENCH_DIR)/cases/$*,$($*_FILE),-f tests/cases/$*.sed,$($*_MORE))
	@if ( $(call bench_verdict,$(BENCH_DIR)/cases/$*,$(BENCH_DIR)/cases/$*/$(BENCH_TOP)) ); then \
	  echo "FAIL  the bench passed tests/cases/$*.sed"; exit 1; \
	fi
	@grep -q -e '$($*_REASON)' $(BENCH_DIR)/cases/$*/*.log || { echo "FAIL  tests/cases/$*.sed failed for another reason"; exit 1; }
	@echo "pass  the bench failed tests/cases/$*.sed"

# the insertion engine's invariants proved on tka_insert alone, with its
# macros cut out, and then on each bad input of tests/cases/ that breaks one
PROVER ?= sby
PROOF_SCRIPT := tb/formal/tka_insert_rows.sby
PROOF_DIR := $(BENCH_DIR)/proof
PROOF_CASES := invariant_back_to_back invariant_empty_nodes
PROOF_TIMEOUT_S := 600

bench-proof:
	@mkdir -p $(PROOF_DIR)
	@timeout $(PROOF_TIMEOUT_S) $(PROVER) -f $(PROOF_SCRIPT) -d $(PROOF_DIR)/rtl > $(PROOF_DIR)/rtl.log 2>&1; \
	  status=$$?; if [ $$status -ne 0 ] || ! grep -q 'DONE (PASS' $(PROOF_DIR)/rtl.log; then \
	    echo "FAIL  the engine invariants are not proved, status $$status (see $(PROOF_DIR)/rtl.log)"; exit 1; \
	  fi
	@echo "pass  the engine invariants are proved"

bench-proof-cases: $(addprefix bench-proof-case-,$(PROOF_CASES))

bench-proof-case-%:
	@mkdir -p $(PROOF_DIR)/$*
	sed -f tests/cases/$*.sed rtl/$($*_FILE) > $(PROOF_DIR)/$*/$($*_FILE)
	! cmp -s rtl/$($*_FILE) $(PROOF_DIR)/$*/$($*_FILE)
	sed 's|^rtl/$($*_FILE)$$|$(PROOF_DIR)/$*/$($*_FILE)|' $(PROOF_SCRIPT) > $(PROOF_DIR)/$*/rows.sby
	@timeout $(PROOF_TIMEOUT_S) $(PROVER) -f $(PROOF_DIR)/$*/rows.sby -d $(PROOF_DIR)/$*/run > $(PROOF_DIR)/$*/run.log 2>&1; \
	  status=$$?; if [ $$status -ne 2 ] || ! grep -q 'failed assertion .*$($*_REASON)' $(PROOF_DIR)/$*/run.log; then \
	    echo "FAIL  tests/cases/$*.sed gave status $$status, not the failed assertion $($*_REASON)"; exit 1; \
	  fi
	@echo "pass  the proof failed tests/cases/$*.sed"
