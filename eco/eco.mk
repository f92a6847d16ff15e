# Functional ECO A on the released layout. The checkout's RTL, bench and
# scripts stay those of the release, so that the released database is
# rebuilt as it was; the ECO's RTL and bench changes are patches applied
# to a copy in ECO_A_DIR.
ECO_A_DIR := build/eco_a
ECO_A_PATCHES := $(sort $(wildcard eco/eco_a_*.patch))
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
