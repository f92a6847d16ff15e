set flow_dir [file dirname [file normalize [info script]]]
source [file join $flow_dir setup.tcl]

read_verilog $design_dir/synth.v
link_design $top
read_constraints $sdc_file

initialize_floorplan -site $kit(site) -die_area $die_outline -core_area $core_outline
source $kit(tracks)
set_routing_layers -signal [join $kit(signal_layers) -] -clock [join $kit(clock_layers) -]

source [file join $flow_dir macros.tcl]
source [file join $flow_dir pins.tcl]

# The tap cell also ends every row piece, so the short rows beside the
# macros get taps and every cell stays within 30 um of one.
tapcell -distance 25 -tapcell_master $kit(tap_cell) -endcap_master $kit(tap_cell)

source [file join $flow_dir pdn.tcl]

write_db $design_dir/floorplan.odb
write_def $design_dir/floorplan.def
