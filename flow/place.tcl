set flow_dir [file dirname [file normalize [info script]]]
source [file join $flow_dir setup.tcl]
read_db $design_dir/stitched.odb
read_constraints $sdc_file
source [file join $flow_dir wire_rc.tcl]
set_dont_use $kit(dont_use)

# The nets of the ports, clocks aside, are kept from repair, so that it
# never takes away the buffer between a port and the logic behind it.
set block [ord::get_db_block]
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
set kept_ports 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [$bterm getName] in $clock_ports} {
    continue
  }
  $net setDoNotTouch 1
  incr kept_ports
}
puts "place: $kept_ports port nets kept from repair"

# spare cells, ahead of legalization
source [file join $flow_dir spare_cells.tcl]

detailed_placement
improve_placement

# setup repair on placement estimates, ahead of the clock tree, with the
# placement guard band
estimate_parasitics -placement
repair_timing -setup -setup_margin $guard_band_placement
detailed_placement
check_placement
global_connect

write_db $design_dir/placed.odb
write_def $design_dir/placed.def
write_verilog $design_dir/placed.v

# timing at the slow corner on placement estimates
estimate_parasitics -placement
set report_dir $design_dir/reports
file mkdir $report_dir
report_checks -path_delay max -group_path_count 10 -format full -fields {slew capacitance fanout} > $report_dir/placed_setup.txt
report_checks -path_delay min -group_path_count 10 > $report_dir/placed_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/placed_limits.txt

# worst path into each unit under 100 ps of slack, for the RTL owners
proc unit_of {pin_name} {
  if {[string first / $pin_name] < 0} {
    return ports
  }
  set inst_name [string range $pin_name 0 [expr {[string last / $pin_name] - 1}]]
  if {![regexp {^([^.]+)\.} $inst_name -> unit]} {
    return top
  }
  return $unit
}
set tight [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 \
  -slack_max 100 -sort_by_slack]
set failing 0
set units {}
foreach path_end $tight {
  set end_name [get_full_name [$path_end pin]]
  set start_name [get_full_name [$path_end startpoint]]
  set unit [unit_of $end_name]
  set slack [expr {[$path_end slack] * 1e12}]
  if {$slack < 0} {
    incr failing
  }
  if {![dict exists $units $unit]} {
    dict set units $unit [list $slack 0 $start_name $end_name]
  }
  set entry [dict get $units $unit]
  if {$slack < 0} {
    lset entry 1 [expr {[lindex $entry 1] + 1}]
  }
  dict set units $unit $entry
}
set out [open $report_dir/placed_units.txt w]
puts $out [format "%-14s %10s %8s  %s" unit worst_ps failing "worst path"]
foreach unit [lsort [dict keys $units]] {
  lassign [dict get $units $unit] slack count start_name end_name
  puts $out [format "%-14s %10.1f %8d  %s -> %s" $unit $slack $count $start_name $end_name]
}
close $out

# cells by kind and threshold
set block [ord::get_db_block]
set logic_cells 0
set logic_area 0.0
set taps 0
set tap_area 0.0
set slvt 0
set flops 0
set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master getType] eq "CORE_WELLTAP"} {
    incr taps
    set tap_area [expr {$tap_area + $area}]
    continue
  }
  incr logic_cells
  set logic_area [expr {$logic_area + $area}]
  if {[string match *_ASAP7_75t_SL [$master getName]]} {
    incr slvt
  }
  if {[regexp {^(SDFH|DFFHQN|DFFASRHQN)} [$master getName]]} {
    incr flops
  }
}
set summary [dict create \
  wns_ns [format %.3f [expr {[sta::worst_slack_cmd max] * 1e9}]] \
  tns_ns [format %.3f [expr {[sta::total_negative_slack_cmd max] * 1e9}]] \
  hold_ns [format %.3f [expr {[sta::worst_slack_cmd min] * 1e9}]] \
  cells $logic_cells flops $flops taps $taps \
  cell_area_um2 [format %.1f $logic_area] tap_area_um2 [format %.1f $tap_area] \
  slvt_share [format %.4f [expr {double($slvt) / $logic_cells}]] \
  failing_endpoints $failing]
set out [open $report_dir/placed_summary.txt w]
dict for {key value} $summary {
  puts $out "$key $value"
}
close $out
puts "placed: $summary"
