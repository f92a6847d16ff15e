# openroad -exit scripts/slack_correlation.tcl, with the flow's environment
# and CORR_DEF, CORR_SPEF, CORR_ENDPOINTS, CORR_LIMIT_PS and CORR_OUT
set check slack_correlation
proc fail {message} {
  puts "$::check: FAIL $message"
  exit 1
}
foreach name {CORR_DEF CORR_SPEF CORR_ENDPOINTS CORR_LIMIT_PS CORR_OUT} {
  if {![info exists ::env($name)]} {
    fail "$name is not set"
  }
}
if {![file readable $::env(CORR_ENDPOINTS)]} {
  fail "no file $::env(CORR_ENDPOINTS)"
}

# endpoints and slack before routing
set channel [open $::env(CORR_ENDPOINTS) r]
gets $channel header
if {[lrange [split $header \t] 0 1] ne {endpoint slack_ps}} {
  fail "$::env(CORR_ENDPOINTS) is not a list of endpoint slacks"
}
set before {}
while {[gets $channel line] >= 0} {
  lassign [split $line \t] endpoint slack
  lappend before $endpoint $slack
}
close $channel
if {[llength $before] == 0} {
  fail "$::env(CORR_ENDPOINTS) lists no endpoint"
}

source [file join [file dirname [file normalize [info script]]] read_routed.tcl]

set rows {}
set missing {}
foreach {endpoint slack} $before {
  set pin [get_pins -quiet $endpoint]
  if {$pin eq ""} {
    set pin [get_ports -quiet $endpoint]
  }
  if {$pin eq ""} {
    lappend missing $endpoint
    continue
  }
  set routed ""
  foreach path_end [find_timing_paths -to $pin -path_delay max -group_path_count 4 -endpoint_path_count 1] {
    if {[$path_end check_role] eq "recovery"} {
      continue
    }
    set value [expr {[$path_end slack] * 1e12}]
    if {$routed eq "" || $value < $routed} {
      set routed $value
    }
  }
  if {$routed eq ""} {
    lappend missing $endpoint
    continue
  }
  lappend rows [list $endpoint $slack $routed [expr {$slack - $routed}]]
}

set out [open $::env(CORR_OUT) w]
puts $out "endpoint\tbefore_ps\trouted_ps\tdifference_ps"
foreach row $rows {
  lassign $row endpoint slack routed difference
  puts $out [format "%s\t%.2f\t%.2f\t%.2f" $endpoint $slack $routed $difference]
}
close $out

if {[llength $missing] > 0} {
  fail "[llength $missing] endpoints not timed on the routed design, such as [lindex $missing 0]"
}
set differences {}
set outside 0
set worst [lindex $rows 0]
foreach row $rows {
  set difference [lindex $row 3]
  lappend differences $difference
  if {$::env(CORR_LIMIT_PS) ne "none" && abs($difference) > $::env(CORR_LIMIT_PS)} {
    incr outside
  }
  if {abs($difference) > abs([lindex $worst 3])} {
    set worst $row
  }
}
set sorted [lsort -real $differences]
set count [llength $sorted]
set median [expr {$count % 2 ? [lindex $sorted [expr {$count / 2}]] : ([lindex $sorted [expr {$count / 2 - 1}]] + [lindex $sorted [expr {$count / 2}]]) / 2.0}]
set low [lindex $sorted [expr {int(0.1 * ($count - 1))}]]
set high [lindex $sorted [expr {int(0.9 * ($count - 1))}]]
lassign $worst worst_endpoint worst_before worst_routed worst_difference
puts [format "%s: before routing less routed slack, 10%% and 90%% points %+.1f and %+.1f ps" $check $low $high]
puts [format "%s: worst endpoint %s, %.1f ps before routing, %.1f ps routed" $check $worst_endpoint $worst_before $worst_routed]

# with no limit the figures are only reported, for the guard-band table
if {$::env(CORR_LIMIT_PS) eq "none"} {
  puts [format "%s: REPORT %d endpoints, median %+.1f ps, worst %+.1f ps" $check $count $median $worst_difference]
  exit 0
}
set figures [format "%d endpoints, median %+.1f ps, worst %+.1f ps, %d outside %s ps" $count $median $worst_difference $outside $::env(CORR_LIMIT_PS)]
if {$outside > 0} {
  fail $figures
}
puts "$check: PASS $figures"
