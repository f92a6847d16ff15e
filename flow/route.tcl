set flow_dir [file dirname [file normalize [info script]]]
source [file join $flow_dir setup.tcl]
read_db $design_dir/groute.odb
source [file join $flow_dir wire_rc.tcl]
source [file join $flow_dir .. tools rule_estimates.tcl]
estimate_from_rules $kit(rcx_rules)
estimate_parasitics -global_routing
set ::clock_tree_built 1
read_constraints $sdc_file
set_propagated_clock [all_clocks]
set_dont_use $kit(dont_use)
source [file join $flow_dir .. tools router.tcl]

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

# The nets of the worst path to each of the 400 worst endpoints keep the
# layer range of their global routes, so that the routed wire is the one
# that the estimates of the global route timed.
set critical [dict create]
foreach path_end [find_timing_paths -path_delay max -group_path_count 400 -endpoint_path_count 1 -sort_by_slack] {
  foreach pin [[$path_end path] pins] {
    set net [get_nets -quiet -of_objects $pin]
    if {$net ne ""} {
      dict set critical [get_full_name $net] 1
    }
  }
}
set kept 0
foreach name [dict keys $critical] {
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
    continue
  }
  set levels {}
  foreach guide [$net getGuides] {
    if {[[$guide getLayer] getType] eq "ROUTING"} {
      lappend levels [[$guide getLayer] getRoutingLevel]
    }
  }
  if {[llength $levels] == 0} {
    continue
  }
  set low [expr {max(2, [tcl::mathfunc::min {*}$levels])}]
  keep_route_layers $name M$low M[tcl::mathfunc::max {*}$levels]
  incr kept
}
puts "route: $kept nets of the worst paths keep their global routes' layers"

# Decap cells take the gaps before routing, so that the router sees their
# M1 shapes. The finish stage fills what they leave.
filler_placement -prefix DECAP_ [gap_cells]
global_connect

# the router keeps to the guides' layers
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
