# openroad -exit scripts/hold_buffers.tcl, with the flow's environment,
# CORNER (FF), CORR_DEF, CORR_SPEF, CORR_OUT and HOLD_BUFFER_LIMIT if any
set check hold_buffers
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
set block [ord::get_db_block]

# the timing repair names its hold buffers hold<n>
set buffers {}
foreach inst [$block getInsts] {
  if {[regexp {^hold[0-9]+$} [$inst getName]] && [lsearch -exact $kit(hold_buffers) [[$inst getMaster] getName]] >= 0} {
    lappend buffers $inst
  }
}
if {[llength $buffers] == 0} {
  fail "no hold buffer in $::env(CORR_DEF)"
}

# clock gate above a register clock pin, or the clock port's name
proc gate_of {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    if {[llength [$net getBTerms]] > 0} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set driver "NULL"
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        set driver [$term getInst]
      }
    }
    if {$driver eq "NULL"} {
      return ""
    }
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      return [$driver getName]
    }
    if {![regexp {^(BUF|INV)} $master]} {
      return ""
    }
    set net [[$driver findITerm A] getNet]
  }
  return ""
}

proc register_clock_iterm {inst} {
  foreach term [$inst getITerms] {
    if {[[$term getMTerm] getSigType] eq "CLOCK" || [[$term getMTerm] getName] in {CLK clk}} {
      return $term
    }
  }
  return "NULL"
}

proc class_of {start end} {
  if {[get_property $start is_port] || [get_property $end is_port]} {
    return ports
  }
  set launch [sta::sta_to_db_inst [get_cells -of_objects $start]]
  set capture [sta::sta_to_db_inst [get_cells -of_objects $end]]
  if {[[$capture getMaster] isBlock]} {
    return memory_inputs
  }
  if {[[$launch getMaster] isBlock]} {
    return memory_outputs
  }
  if {[get_property $end lib_pin_name] eq "SI"} {
    return scan_hop
  }
  if {[gate_of [register_clock_iterm $launch]] eq [gate_of [register_clock_iterm $capture]]} {
    return same_gate
  }
  return different_gates
}

proc median {values} {
  set sorted [lsort -real $values]
  set count [llength $sorted]
  if {$count == 0} {
    return 0.0
  }
  return [expr {($count % 2) ? [lindex $sorted [expr {$count / 2}]] \
    : ([lindex $sorted [expr {$count / 2 - 1}]] + [lindex $sorted [expr {$count / 2}]]) / 2.0}]
}

# The worst hold path through each buffer's input names its class. The
# launch arrival is the early one at the start's clock pin, the capture
# arrival the late one at the end's, as the hold check takes them.
set out [open $::env(CORR_OUT) w]
puts $out "buffer\tcell\tclass\tstart\tend\tslack_ps\tlaunch_ps\tcapture_ps\tskew_ps\tchain"
set classes {scan_hop same_gate different_gates memory_inputs memory_outputs ports unclocked}
foreach class $classes {
  set count($class) 0
  set skews($class) {}
  set launches($class) {}
  set captures($class) {}
  set slacks($class) {}
}
set arrivals {}
foreach pin [all_registers -clock clk -clock_pins -edge_triggered] {
  lappend arrivals [get_property $pin arrival_min_rise]
}
set register_mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]

set cells [dict create]
foreach inst $buffers {
  set name [$inst getName]
  dict incr cells [[$inst getMaster] getName]
  set ends [find_timing_paths -path_delay min -through [get_pins $name/A] -group_path_count 1 -endpoint_path_count 1]
  if {[llength $ends] == 0} {
    set class unclocked
    incr count($class)
    puts $out "$name\t[[$inst getMaster] getName]\t$class\t\t\t\t\t\t\t"
    continue
  }
  # everything read from the path end first, since reading an arrival
  # runs the timer again and frees the path ends
  set path_end [lindex $ends 0]
  set slack_ps [expr {1e12 * [$path_end slack]}]
  set start [get_property $path_end startpoint]
  set end [$path_end pin]
  set chain 0
  foreach pin [[$path_end path] pins] {
    if {[regexp {^hold[0-9]+/A$} [get_full_name $pin]]} {
      incr chain
    }
  }

  set class [class_of $start $end]
  set launch_ps ""
  set capture_ps ""
  set skew_ps ""
  # a port's budget counts from the registers' mean early arrival
  if {![get_property $end is_port]} {
    set capture_clock [get_pins -of_objects [get_cells -of_objects $end] -filter "is_register_clock"]
    if {[get_property $start is_port]} {
      set launch_ps $register_mean
    } else {
      set launch_clock [get_pins -of_objects [get_cells -of_objects $start] -filter "is_register_clock"]
      if {[llength $launch_clock] == 1} {
        set launch_ps [get_property $launch_clock arrival_min_rise]
      }
    }
    if {$launch_ps ne "" && [llength $capture_clock] == 1} {
      set capture_ps [get_property $capture_clock arrival_max_rise]
      set skew_ps [expr {$capture_ps - $launch_ps}]
      lappend skews($class) $skew_ps
      lappend launches($class) $launch_ps
      lappend captures($class) $capture_ps
    }
  }
  lappend slacks($class) $slack_ps
  incr count($class)
  puts $out [format "%s\t%s\t%s\t%s\t%s\t%.1f\t%s\t%s\t%s\t%d" $name [[$inst getMaster] getName] $class \
    [get_full_name $start] [get_full_name $end] $slack_ps \
    [expr {$launch_ps eq "" ? "" : [format %.1f $launch_ps]}] [expr {$capture_ps eq "" ? "" : [format %.1f $capture_ps]}] \
    [expr {$skew_ps eq "" ? "" : [format %.1f $skew_ps]}] $chain]
}
close $out

puts [format "%-16s %6s %10s %10s %10s %10s %10s" class count launch_ps capture_ps skew_ps skew_gt_0 slack_ps]
set total 0
foreach class $classes {
  set later 0
  foreach skew $skews($class) {
    if {$skew > 0.0} {
      incr later
    }
  }
  puts [format "%-16s %6d %10.1f %10.1f %10.1f %10d %10.1f" $class $count($class) [median $launches($class)] \
    [median $captures($class)] [median $skews($class)] $later [median $slacks($class)]]
  incr total $count($class)
}
dict for {cell number} $cells {
  puts "$check: $cell $number"
}
set figure "$total hold buffers at $corner, medians by class, table in [file tail $::env(CORR_OUT)]"
if {[info exists ::env(HOLD_BUFFER_LIMIT)] && $total > $::env(HOLD_BUFFER_LIMIT)} {
  fail "$figure, over $::env(HOLD_BUFFER_LIMIT)"
} elseif {[info exists ::env(HOLD_BUFFER_LIMIT)]} {
  puts "$check: PASS $figure, limit $::env(HOLD_BUFFER_LIMIT)"
} else {
  puts "$check: REPORT $figure"
}
