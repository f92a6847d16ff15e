set flow_dir [file dirname [file normalize [info script]]]
source [file join $flow_dir setup.tcl]
source [file join $flow_dir timing_reports.tcl]
read_db $design_dir/cts.odb
set ::clock_tree_built 1
read_constraints $sdc_file
set_propagated_clock [all_clocks]
source [file join $flow_dir wire_rc.tcl]
set_dont_use $kit(dont_use)

set report_dir $design_dir/reports
file mkdir $report_dir
set_routing_layers -signal [join $kit(signal_layers) -] -clock [join $kit(clock_layers) -]

# Signal nets spanning less than short_net_span stay below the upper
# layers. On those layers a short net's via stacks carry much of its
# capacitance, which the per-layer values cannot hold, and their number
# moved from one layout to the next.
source [file join $flow_dir .. tools net_layers.tcl]
set short_nets {}
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] ne "SIGNAL" || [$net getNonDefaultRule] ne "NULL"} {
    continue
  }
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    if {$found} {
      lappend xs $x
      lappend ys $y
    }
  }
  foreach bterm [$net getBTerms] {
    lassign [$bterm getFirstPinLocation] found x y
    if {$found} {
      lappend xs $x
      lappend ys $y
    }
  }
  if {[llength $xs] < 2} {
    continue
  }
  set span [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double([[ord::get_db_block] getDbUnitsPerMicron])}]
  if {$span < $short_net_span} {
    lappend short_nets [$net getName]
  }
}
limit_net_layers $short_nets [lindex $short_net_layers 0] [lindex $short_net_layers 1]
puts "groute: [llength $short_nets] signal nets under $short_net_span um kept to [join $short_net_layers -]"

global_route -verbose -guide_file $design_dir/groute.guide -congestion_report_file $report_dir/groute_congestion.rpt

# Global routes are timed on the kit's extraction rules. The per-layer
# values priced the clock nets, which the router spaces wider than signal
# nets, like signal nets, and so put deep clock paths late against the
# short clock branches of the memories.
source [file join $flow_dir .. tools rule_estimates.tcl]
estimate_from_rules $kit(rcx_rules)

# repair on the routes, then route what the repair changed
estimate_parasitics -global_routing
write_timing_reports groute_before_repair
global_route -start_incremental
repair_limits
repair_timing -setup -setup_margin $guard_band_groute
repair_limits
repair_hold -hold_margin $hold_margin
detailed_placement
check_placement
global_connect
global_route -end_incremental -congestion_report_file $report_dir/groute_congestion_final.rpt

write_db $design_dir/groute.odb

estimate_parasitics -global_routing
write_timing_reports groute
