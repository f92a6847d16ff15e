set flow_dir [file dirname [file normalize [info script]]]
source [file join $flow_dir setup.tcl]

read_verilog $design_dir/synth.v
link_design $top
read_constraints $sdc_file

initialize_floorplan -site $kit(site) -die_area $die_outline -core_area $core_outline
source $kit(tracks)
set_routing_layers -signal [join $kit(signal_layers) -] -clock [join $kit(clock_layers) -]

# macros, pins, taps and the power grid are the block's own
source [file join $block_dir floorplan.tcl]

write_db $design_dir/floorplan.odb
write_def $design_dir/floorplan.def
