# top module, RTL and functional constraints of the block
TOP := tka_top
LANES ?= 32
RTL_FILES := rtl/tka_pkg.sv $(filter-out rtl/tka_pkg.sv,$(sort $(wildcard rtl/*.sv)))
SDC ?= constraints/tka_func.sdc

# synthesis guard band in ps, a setup margin on register and output paths;
# measured as the other stages' are (blocks/tka/setup.tcl)
GUARD_BAND_SYNTHESIS ?= 0
