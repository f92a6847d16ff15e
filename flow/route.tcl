set flow_dir [file dirname [file normalize [info script]]]
source [file join $flow_dir setup.tcl]
read_db $design_dir/groute.odb
set ::clock_tree_built 1
read_constraints $sdc_file
set_propagated_clock [all_clocks]
source [file join $flow_dir wire_rc.tcl]
set_dont_use $kit(dont_use)

set report_dir $design_dir/reports
file mkdir $report_dir

# Decap cells take the gaps before routing, so that the router sees their
# M1 shapes. The finish stage fills what they leave.
set gap_cells {}
foreach vt {L R SL} {
  foreach size {10 6 4 2 1} {
    lappend gap_cells DECAPx${size}_ASAP7_75t_$vt
  }
  lappend gap_cells FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
filler_placement -prefix DECAP_ $gap_cells
global_connect

set_routing_layers -signal [join $kit(signal_layers) -] -clock [join $kit(clock_layers) -]
detailed_route -output_drc $report_dir/route_drc.rpt -verbose 1

set report [open $report_dir/route_drc.rpt r]
set markers [regexp -all -line {^\s*violation type} [read $report]]
close $report
puts "route: $markers router markers left"

write_db $design_dir/route.odb
