# openroad -exit scripts/clock_report.tcl, with the flow's environment,
# CORNER, CORR_DEF, CORR_SPEF and CORR_OUT
set check clock_report
proc fail {message} {
  puts "$::check: FAIL $message"
  exit 1
}
foreach name {CORNER CORR_OUT} {
  if {![info exists ::env($name)]} {
    fail "$name is not set"
  }
}
source [file join [file dirname [file normalize [info script]]] read_routed.tcl]

# macro clock pins, which need not count as registers
set macro_clock_pins [lmap {name pin} [macro_clock_pins] {set pin}]
if {[llength $macro_clock_pins] == 0} {
  fail "no macro clock pin found"
}
set macro_names {}
foreach pin $macro_clock_pins {
  lappend macro_names [get_full_name $pin]
}

# Insertion delay is the late arrival of the rising edge at each sink,
# and skew is the spread of those arrivals over all sinks of the clock.
set out [open $::env(CORR_OUT) w]
puts $out "clock\tcorner\tsinks\tmacros\tinsertion_min_ps\tinsertion_mean_ps\tinsertion_max_ps\tskew_ps\tregister_skew_ps\tmacros_ps\tlatest_sink\tearliest_sink"
set problems {}
set reached [dict create]
foreach clock [get_clocks *] {
  set name [get_name $clock]
  set sinks {}
  foreach pin [all_registers -clock $name -clock_pins -edge_triggered] {
    dict set sinks [get_full_name $pin] $pin
  }
  set macros 0
  foreach pin $macro_clock_pins {
    set clocks [get_property $pin clocks]
    if {$clocks ne "" && [lsearch [get_name $clocks] $name] >= 0} {
      dict set sinks [get_full_name $pin] $pin
      incr macros
    }
  }
  if {[dict size $sinks] == 0} {
    lappend problems "clock $name reaches no sink"
    continue
  }
  set arrivals {}
  set unreached 0
  dict for {sink pin} $sinks {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq "" || ![string is double $arrival] || abs($arrival) > 1e6} {
      incr unreached
      continue
    }
    if {![get_property $pin is_clock]} {
      incr unreached
      continue
    }
    lappend arrivals [list $sink $arrival]
    dict set reached $sink 1
  }
  if {$unreached > 0} {
    lappend problems "$unreached sinks of $name have no clock arrival"
  }
  set arrivals [lsort -real -index 1 $arrivals]
  set sum 0.0
  set register_arrivals {}
  set macro_arrivals {}
  set macro_entries {}
  foreach entry $arrivals {
    set sum [expr {$sum + [lindex $entry 1]}]
    if {[lsearch -exact $macro_names [lindex $entry 0]] >= 0} {
      lappend macro_arrivals [lindex $entry 1]
      lappend macro_entries $entry
    } else {
      lappend register_arrivals [lindex $entry 1]
    }
  }
  lassign [lindex $arrivals 0] earliest minimum
  lassign [lindex $arrivals end] latest maximum
  set mean [expr {$sum / [llength $arrivals]}]
  set skew [expr {$maximum - $minimum}]
  set register_skew [expr {[llength $register_arrivals] ? [tcl::mathfunc::max {*}$register_arrivals] - [tcl::mathfunc::min {*}$register_arrivals] : 0.0}]
  set macro_range [expr {[llength $macro_arrivals] ? [format "%.1f to %.1f" [tcl::mathfunc::min {*}$macro_arrivals] [tcl::mathfunc::max {*}$macro_arrivals]] : "-"}]
  puts $out [format "%s\t%s\t%d\t%d\t%.1f\t%.1f\t%.1f\t%.1f\t%.1f\t%s\t%s\t%s" $name $::env(CORNER) \
    [llength $arrivals] $macros $minimum $mean $maximum $skew $register_skew $macro_range $latest $earliest]
  puts [format "%s: %s %s %d sinks (%d macros), insertion %.1f to %.1f ps (mean %.1f), skew %.1f ps, %.1f ps among registers, macros at %s ps" \
    $check $name $::env(CORNER) [llength $arrivals] $macros $minimum $maximum $mean $skew $register_skew $macro_range]

  # each macro's lead on the registers' mean, positive when it is clocked first
  if {[llength $register_arrivals] > 0} {
    set register_mean [expr {[::tcl::mathop::+ {*}$register_arrivals] / [llength $register_arrivals]}]
    foreach entry [lsort -index 0 $macro_entries] {
      lassign $entry sink arrival
      puts [format "%s: %s %s macro %s at %.1f ps, lead %.1f ps on the registers' mean of %.1f ps" \
        $check $name $::env(CORNER) $sink $arrival [expr {$register_mean - $arrival}] $register_mean]
    }
  }
}
close $out

# every register and macro clock pin is reached by some clock
set unclocked {}
foreach pin [concat [all_registers -edge_triggered -clock_pins] $macro_clock_pins] {
  set name [get_full_name $pin]
  if {![dict exists $reached $name] && $name ni $unclocked} {
    lappend unclocked $name
  }
}
if {[llength $unclocked] > 0} {
  lappend problems "[llength $unclocked] clock pins without a clock, such as [lindex $unclocked 0]"
}
if {[llength $problems] > 0} {
  fail [join $problems ", "]
}
puts "$check: PASS $::env(CORNER), every sink of every clock reached, macros included"
