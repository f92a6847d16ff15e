set flow_dir [file dirname [file normalize [info script]]]
source [file join $flow_dir setup.tcl]
read_db $design_dir/final.odb
foreach corner $corners spef $::env(HANDOFF_SPEFS) {
  read_spef -corner $corner $spef
}

# The port budgets take their reference pins from the built tree, at
# every corner at once, and are written out as plain pins.
set ::clock_tree_built 1
read_constraints $sdc_file
set_propagated_clock [all_clocks]
write_sdc $::env(HANDOFF_SDC)
puts "handoff_sdc: [file tail $::env(HANDOFF_SDC)] written from [file tail $sdc_file] at [join $corners {, }]"
