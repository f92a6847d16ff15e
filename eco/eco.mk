# Functional ECO A on the released layout. The checkout's RTL, bench and
# scripts stay those of the release, so that the released database is
# rebuilt as it was; the ECO's RTL and bench changes are patches applied
# to a copy in ECO_A_DIR.
ECO_A_DIR := build/eco_a
ECO_A_PATCHES := eco/eco_a_rtl.patch eco/eco_a_tb.patch
ECO_A_BENCH := $(wildcard tb/*.sv)

.PHONY: eco-a-source eco-a-bench eco-a-bench-release

eco-a-source: $(ECO_A_DIR)/design.json $(ECO_A_DIR)/release.json
$(ECO_A_DIR)/design.json $(ECO_A_DIR)/release.json &: design.json $(RTL_FILES) $(ECO_A_BENCH) $(ECO_A_PATCHES) eco/design_copy.py
	rm -rf $(ECO_A_DIR)/rtl $(ECO_A_DIR)/tb
	mkdir -p $(ECO_A_DIR)/tb
	cp -r rtl $(ECO_A_DIR)
	cp $(ECO_A_BENCH) $(ECO_A_DIR)/tb
	for patch in $(ECO_A_PATCHES); do patch -p1 -F0 --no-backup-if-mismatch -d $(ECO_A_DIR) < $$patch || exit 1; done
	python3 eco/design_copy.py design.json $(ECO_A_DIR) patched > $(ECO_A_DIR)/design.json
	python3 eco/design_copy.py design.json $(ECO_A_DIR) bench > $(ECO_A_DIR)/release.json

# the patched bench in Verilator, on the patched RTL and on the released RTL
eco-a-bench: $(ECO_A_DIR)/design.json
	$(MAKE) bench BENCH_DESIGN=$(ECO_A_DIR)/design.json BENCH_DIR=$(ECO_A_DIR)/bench

eco-a-bench-release: $(ECO_A_DIR)/release.json
	$(MAKE) bench BENCH_DESIGN=$(ECO_A_DIR)/release.json BENCH_DIR=$(ECO_A_DIR)/bench_release

# the patched RTL synthesized, the reference of the changed layout's
# equivalence and its synthesized netlist for sign-off
ECO_A_LAYOUT := $(ECO_A_DIR)/tka
ECO_A_RTL = $(addprefix $(ECO_A_DIR)/,$(RTL_FILES))

# A sub-make that works in the changed layout's folder takes the flow's own
# rules for these files.
ifneq ($(abspath $(DESIGN_DIR)),$(abspath $(ECO_A_LAYOUT)))
$(ECO_A_LAYOUT)/synth.v: $(ECO_A_DIR)/design.json $(KIT_TCL) $(SDC) tools/synth.tcl $(BLOCK_DIR)/block.mk
	$(MAKE) DESIGN_DIR=$(ECO_A_LAYOUT) RTL_FILES="$(ECO_A_RTL)" -o $(KIT_TCL) $@

# The edit starts from the released routed database and its extraction,
# since the released ECO stage changed nothing there. The copies are taken
# as they are, so the sub-make must not remake them.
$(ECO_A_LAYOUT)/route.odb: $(DESIGN_DIR)/route.odb $(DESIGN_DIR)/route.spef
	mkdir -p $(@D)
	cp $(DESIGN_DIR)/route.odb $(DESIGN_DIR)/route.def $(DESIGN_DIR)/route.spef $(@D)

$(ECO_A_LAYOUT)/final.gds: $(ECO_A_LAYOUT)/route.odb eco/eco_a.tcl flow/eco.tcl flow/finish.tcl flow/spare_map.tcl \
  scripts/gds_merge.py
	$(MAKE) DESIGN_DIR=$(ECO_A_LAYOUT) ECO_FILE=eco/eco_a.tcl -o $(ECO_A_LAYOUT)/route.odb -o $(ECO_A_LAYOUT)/route.spef \
	  -o $(KIT_TCL) gds
	grep "^eco_a:" $(ECO_A_LAYOUT)/logs/eco.log
	cat $(ECO_A_LAYOUT)/reports/eco_spares.txt
endif

.PHONY: eco-a eco-a-signoff eco-a-checks eco-a-timing-850 eco-a-bench-release-case

eco-a: $(ECO_A_LAYOUT)/final.gds $(ECO_A_LAYOUT)/synth.v

eco-a-signoff: eco-a
	signoff run signoff/tka_eco_a.toml -j $(THREADS) --out $(ECO_A_DIR)/signoff

# The project's checks on the changed layout, against the patched RTL and
# with the patched bench. The layout's stages are not remade here.
ECO_A_CHECK_VARS = DESIGN_DIR=$(ECO_A_LAYOUT) CORR_DIR=$(ECO_A_DIR)/corr ACTIVITY_DIR=$(ECO_A_DIR)/activity \
  RTL_FILES="$(ECO_A_RTL)" CHECK_NETLIST=$(ECO_A_LAYOUT)/final.v FINAL_NETLIST= \
  BENCH_DESIGN=$(ECO_A_DIR)/design.json ACTIVITY_TB=$(ECO_A_DIR)/tb/tka_tb.sv
ECO_A_KEPT = $(foreach stage,route.odb route.spef eco.odb final.odb final.def final.gds synth.v,-o $(ECO_A_LAYOUT)/$(stage)) \
  -o $(KIT_TCL)

eco-a-checks: eco-a
	$(MAKE) $(ECO_A_CHECK_VARS) $(ECO_A_KEPT) -k eco-paths memory-leads ir-drop ir-drop-activity equiv scan-shift x-check \
	  handoff check-handoff

eco-a-timing-850: $(CONSTRAINTS_850)/tka_func.sdc $(CONSTRAINTS_850)/tka_shift.sdc eco-a
	signoff run signoff/tka_eco_a.toml -D constraints=$(CONSTRAINTS_850) --only slack -j $(THREADS) \
	  --out $(ECO_A_DIR)/signoff_850

# The patched bench must fail on the released RTL and on both released
# netlists, in the runs that see the change.
ECO_A_RELEASE_OUT := $(ECO_A_DIR)/signoff_release
eco-a-bench-release-case: $(ECO_A_DIR)/release.json
	if signoff run signoff/tka_eco_a.toml -D eco_design=$(ECO_A_DIR)/release.json -D synth=$(DESIGN_DIR)/synth.v \
	  -D layout=$(DESIGN_DIR) --only bench,gatesim -j $(THREADS) --out $(ECO_A_RELEASE_OUT) > $(ECO_A_DIR)/release_case.log 2>&1; then \
	  echo "eco-a-bench-release-case: FAIL the patched bench passed on Release 1.3"; exit 1; fi
	grep "^FAIL\|^PASS\|^ERROR" $(ECO_A_DIR)/release_case.log
	grep -q "^FAIL  bench" $(ECO_A_DIR)/release_case.log && grep -q "^FAIL  gatesim" $(ECO_A_DIR)/release_case.log \
	  || { echo "eco-a-bench-release-case: FAIL the bench and the netlist runs did not both fail"; exit 1; }
	for run in bench gatesim/synth gatesim/final; do \
	  for seen in "read request with prot 000" "STATUS reads"; do \
	    grep -q "BENCH FAIL: cycle [0-9]*: $$seen" $(ECO_A_RELEASE_OUT)/$$run/run*.log \
	      || { echo "eco-a-bench-release-case: FAIL no '$$seen' failure in $$run"; exit 1; }; \
	  done; \
	  echo "$$run: $$(grep -l 'BENCH FAIL: cycle [0-9]*: read request with prot 000' $(ECO_A_RELEASE_OUT)/$$run/run*.log | wc -l) logs fail on arprot," \
	    "$$(grep -l 'BENCH FAIL: cycle [0-9]*: STATUS reads' $(ECO_A_RELEASE_OUT)/$$run/run*.log | wc -l) on STATUS bit 2"; \
	done
	@echo "eco-a-bench-release-case: PASS the patched bench failed on the released RTL and netlists, on both changes"

# The DRC deck checks a fifth of the die's windows in each draw. The default
# draw of the sign-off run and the draws of these seeds check, between them,
# every window over the edit; each draw has a run of its own.
ECO_A_DRC_SEEDS := 14 17
ECO_A_DRC_THREADS ?= 5
ECO_A_DRAWS = $(ECO_A_DIR)/signoff $(foreach seed,$(ECO_A_DRC_SEEDS),$(ECO_A_DIR)/drc_seed$(seed))
ECO_A_WINDOWS = python3 eco/drc_windows.py $(DESIGN_DIR)/final.def $(ECO_A_LAYOUT)/final.def \
  $(ECO_A_LAYOUT)/reports/eco_changes.txt

.PHONY: eco-a-drc eco-a-drc-case

eco-a-drc: eco-a
	pids=; for seed in $(ECO_A_DRC_SEEDS); do \
	  signoff run signoff/tka_eco_a.toml --only drc --seed $$seed -j $(ECO_A_DRC_THREADS) --out $(ECO_A_DIR)/drc_seed$$seed \
	    > $(ECO_A_DIR)/drc_seed$$seed.log 2>&1 & pids="$$pids $$!"; \
	done; \
	failed=0; for pid in $$pids; do wait $$pid || failed=1; done; \
	for seed in $(ECO_A_DRC_SEEDS); do echo "seed $$seed: $$(tail -n 1 $(ECO_A_DIR)/drc_seed$$seed.log)"; done; \
	test $$failed -eq 0
	$(ECO_A_WINDOWS) $(ECO_A_DIR)/drc_windows.tsv $(ECO_A_DRAWS)

# the default draw alone must leave windows over the edit unchecked
eco-a-drc-case:
	if $(ECO_A_WINDOWS) $(ECO_A_DIR)/drc_windows_case.tsv $(ECO_A_DIR)/signoff > $(ECO_A_DIR)/drc_windows_case.log 2>&1; then \
	  echo "eco-a-drc-case: FAIL the default draw alone passed"; exit 1; fi
	grep "^drc_windows: FAIL .* windows over the edit were checked by no draw" $(ECO_A_DIR)/drc_windows_case.log

# worst slack through each reconnected pin and to the changed ports, setup
# at SS and hold at FF, on the layout of DESIGN_DIR with its extraction
ECO_A_PORTS := ahb_hrdata[2] irq axi_arprot[1]
ECO_PATHS = $(CORR_ENV) CORNER=$(1) ECO_CHANGES=$(abspath $(ECO_A_LAYOUT)/reports/eco_changes.txt) \
  ECO_PORTS="$(ECO_A_PORTS)" CORR_OUT=$(abspath $(CORR_DIR)/eco_paths_$(1).tsv) $(OPENROAD) eco/eco_paths.tcl

.PHONY: eco-paths
eco-paths: $(CORR_SPEF) eco/eco_paths.tcl scripts/read_routed.tcl
	$(call checked,eco_paths_SS,$(call ECO_PATHS,SS),eco_paths)
	$(call checked,eco_paths_FF,$(call ECO_PATHS,FF),eco_paths)
	paste $(CORR_DIR)/eco_paths_SS.tsv $(CORR_DIR)/eco_paths_FF.tsv | cut -f 1,3,8

# ECO A from the released layout to its sign-off, its checks, its DRC
# draws and the patched bench on the released design
.PHONY: eco-a-release
eco-a-release: eco-a
	$(MAKE) eco-a-signoff
	$(MAKE) -k -j 3 eco-a-checks eco-a-drc eco-a-rest

.PHONY: eco-a-rest
eco-a-rest:
	$(MAKE) -k eco-a-timing-850 eco-a-drc-case eco-a-bench-release-case

# CI: the patched bench of ECO A on the patched RTL, in which every run
# sees the change
.PHONY: ci-eco-a
ci-eco-a: $(ECO_A_DIR)/design.json
	signoff run signoff/tka_eco_a.toml --only design,bench --out $(CI_DIR)/eco_a
