# run by the layout tool with the flow's environment and STAGE_DB,
# STAGE_ESTIMATE (placement or global_routing), STAGE_CLOCKS (ideal or
# propagated), STAGE_COUNT and STAGE_OUT, and STAGE_SPEF for a copy of
# the estimated parasitics
foreach name {STAGE_DB STAGE_ESTIMATE STAGE_CLOCKS STAGE_COUNT STAGE_OUT} {
  if {![info exists ::env($name)]} {
    puts "stage_slack: FAIL $name is not set"
    exit 1
  }
}
if {![file exists $::env(STAGE_DB)]} {
  puts "stage_slack: FAIL no database $::env(STAGE_DB)"
  exit 1
}
set flow_dir [file normalize [file join [file dirname [info script]] .. flow]]
source [file join $flow_dir setup.tcl]
read_db $::env(STAGE_DB)

# Only the constraints and the wire values are read, and no stage script,
# so the slack carries none of the flow's guard bands.
if {$::env(STAGE_CLOCKS) eq "propagated"} {
  set ::clock_tree_built 1
}
read_constraints $sdc_file
if {$::env(STAGE_CLOCKS) eq "propagated"} {
  set_propagated_clock [all_clocks]
}
source [file join $flow_dir wire_rc.tcl]
if {[info exists ::env(STAGE_SPEF)]} {
  estimate_parasitics -$::env(STAGE_ESTIMATE) -spef_file $::env(STAGE_SPEF)
} else {
  estimate_parasitics -$::env(STAGE_ESTIMATE)
}

# worst setup endpoints over all path groups, recovery left out
set ends [find_timing_paths -path_delay max -group_path_count $::env(STAGE_COUNT) \
  -endpoint_path_count 1 -sort_by_slack]
set rows {}
foreach path_end $ends {
  if {[$path_end check_role] eq "recovery"} {
    continue
  }
  lappend rows [list [get_full_name [$path_end pin]] [expr {[$path_end slack] * 1e12}] \
    [$path_end check_role] [$path_end path_group_name] [get_full_name [$path_end startpoint]]]
}
set rows [lrange [lsort -real -index 1 $rows] 0 [expr {$::env(STAGE_COUNT) - 1}]]
if {[llength $rows] < $::env(STAGE_COUNT)} {
  puts "stage_slack: FAIL only [llength $rows] setup endpoints timed"
  exit 1
}
set out [open $::env(STAGE_OUT) w]
puts $out "endpoint\tslack_ps\tcheck\tgroup\tstartpoint"
foreach row $rows {
  puts $out [join [lreplace $row 1 1 [format %.2f [lindex $row 1]]] \t]
}
close $out
puts [format "stage_slack: REPORT %d endpoints of %s, worst %.1f ps, written to %s" [llength $rows] \
  [file tail $::env(STAGE_DB)] [lindex $rows 0 1] $::env(STAGE_OUT)]
