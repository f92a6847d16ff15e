# openroad -exit scripts/stage_slack.tcl, with the flow's environment and
# CORR_DEF, CORR_SPEF (a stage's layout and estimated parasitics),
# CORR_CLOCKS (ideal or propagated), STAGE_NAME, STAGE_COUNT and STAGE_OUT.
# The stage is timed by the timer that times the routed layout, so that
# the two slacks differ only in their parasitics. No stage script is read,
# so the slack carries none of the flow's guard bands.
set check stage_slack
foreach name {STAGE_NAME STAGE_COUNT STAGE_OUT} {
  if {![info exists ::env($name)]} {
    puts "stage_slack: FAIL $name is not set"
    exit 1
  }
}
source [file join [file dirname [file normalize [info script]]] read_routed.tcl]

# worst setup endpoints over all path groups, recovery left out
set ends [find_timing_paths -path_delay max -group_path_count $::env(STAGE_COUNT) \
  -endpoint_path_count 1 -sort_by_slack]
set rows {}
foreach path_end $ends {
  if {[$path_end check_role] eq "recovery"} {
    continue
  }
  lappend rows [list [get_full_name [$path_end pin]] [expr {[$path_end slack] * 1e12}] \
    [$path_end check_role] [get_name [$path_end target_clk]] [get_full_name [get_property $path_end startpoint]]]
}
set rows [lrange [lsort -real -index 1 $rows] 0 [expr {$::env(STAGE_COUNT) - 1}]]
if {[llength $rows] < $::env(STAGE_COUNT)} {
  puts "stage_slack: FAIL only [llength $rows] setup endpoints timed"
  exit 1
}
set out [open $::env(STAGE_OUT) w]
puts $out "endpoint\tslack_ps\tcheck\tclock\tstartpoint"
foreach row $rows {
  puts $out [join [lreplace $row 1 1 [format %.2f [lindex $row 1]]] \t]
}
close $out
puts [format "stage_slack: REPORT %d endpoints of %s, worst %.1f ps, written to %s" [llength $rows] \
  $::env(STAGE_NAME) [lindex $rows 0 1] $::env(STAGE_OUT)]
