set flow_dir [file dirname [file normalize [info script]]]
source [file join $flow_dir setup.tcl]
read_db $design_dir/final.odb
read_spef $::env(HANDOFF_SPEF)

# port budgets against the built tree
set ::clock_tree_built 1
read_constraints $sdc_file
set_propagated_clock [all_clocks]

# inputs that share a net are timed one at a time, as in sign-off
source [file join $flow_dir .. tools handoff_model.tcl]

set model $::env(HANDOFF_LIB)
write_timing_model -library_name [file rootname [file tail $model]] -cell_name $top $model
puts "handoff_model: [file tail $model] written at $corner"
