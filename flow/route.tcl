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

# cells and places at global route, which routing must keep
proc placed_cells {block} {
  set cells [dict create]
  foreach inst [$block getInsts] {
    if {![string match DECAP_* [$inst getName]]} {
      dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    }
  }
  return $cells
}
set block [ord::get_db_block]
set at_global_route [placed_cells $block]

# Decap cells take the gaps before routing, so that the router sees their
# M1 shapes. The finish stage fills what they leave.
filler_placement -prefix DECAP_ [gap_cells]
global_connect

# the router keeps to the guides' layers
source [file join $flow_dir .. tools router.tcl]
set_routing_layers -signal [join $kit(signal_layers) -] -clock [join $kit(clock_layers) -]
detailed_route {*}$detailed_route_options -output_drc $report_dir/route_drc.rpt -verbose 1

set report [open $report_dir/route_drc.rpt r]
set markers [regexp -all -line {^\s*violation type} [read $report]]
close $report
puts "route: $markers router markers left"

# the slack after global routing and the routed slack are of one netlist
if {[placed_cells $block] ne $at_global_route} {
  error "route.tcl: cells were added, changed or moved after global routing"
}
puts "route: [dict size $at_global_route] cells as at global route, none added, changed or moved"

write_db $design_dir/route.odb
write_def $design_dir/route.def
