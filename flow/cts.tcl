set flow_dir [file dirname [file normalize [info script]]]
source [file join $flow_dir setup.tcl]
source [file join $flow_dir timing_reports.tcl]
source [file join $flow_dir scan_trace.tcl]
read_db $design_dir/placed.odb
read_constraints $sdc_file
source [file join $flow_dir wire_rc.tcl]
set_dont_use $kit(dont_use)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# tree settings and macro clocks
source [file join $block_dir clock.tcl]

# The macros leave the clock nets while the tree is built, so that the
# builder does not give them a tree of their own.
set memory_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set pin [$inst findITerm $macro_clock_pin]
  lappend memory_clocks $inst [clock_source [$pin getNet]]
  $pin disconnect
}

clock_tree_synthesis -buf_list [concat $kit(clock_buffers) $kit(clock_inverters)] -max_skew $clock_max_skew

# each macro on a buffer of its own, fed from the net that gives its lead
set memory_lead $macro_clock_lead
set memory_buffer_delay $macro_clock_buffer_delay
set memory_reach $macro_clock_reach
set memory_buffer [[ord::get_db] findMaster $macro_clock_buffer]
# a net between the clock port and the clock gates, at the port's polarity
proc ungated {net} {
  set inverted 0
  while {$net ne "NULL"} {
    if {[llength [$net getBTerms]] > 0} {
      return [expr {$inverted % 2 == 0}]
    }
    set driver "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL" || ![regexp {^(BUF|INV)} [[$driver getMaster] getName]]} {
      return 0
    }
    if {[string match INV* [[$driver getMaster] getName]]} {
      incr inverted
    }
    set net [[$driver findITerm A] getNet]
  }
  return 0
}

# Each buffer input of the tree above the clock gates is a place to tap,
# with the clock's arrival there. A driver's output is not, because its
# arrival leaves out the wire to the tap, which on a leaf net was tens of ps.
proc tree_taps {block clock} {
  set found {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || ![ungated $net] || [clock_source $net] ne $clock} {
      continue
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isOutputSignal] || ![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
        continue
      }
      set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
      set arrival [expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2.0}]
      lassign [$inst getLocation] x y
      lappend found $net $x $y $arrival
    }
  }
  return $found
}

estimate_parasitics -placement
set ::clock_tree_built 1
set candidates [dict create]
foreach {inst clock} $memory_clocks {
  if {![dict exists $candidates $clock]} {
    dict set candidates $clock [tree_taps $block $clock]
  }
  set lead [expr {[dict exists $macro_clock_leads [$inst getName]] ? [dict get $macro_clock_leads [$inst getName]] : $memory_lead}]
  set target [expr {[mean_clock_arrival $clock $corner] - $lead - $memory_buffer_delay}]
  set pin [$inst findITerm $macro_clock_pin]
  lassign [$pin getAvgXY] found pin_x pin_y
  # a tap beyond the reach is taken only when none lies within it, and
  # then pays for its distance twice
  set best "NULL"
  set best_score 1e30
  foreach {net x y arrival} [dict get $candidates $clock] {
    set distance [expr {(abs($x - $pin_x) + abs($y - $pin_y)) / double($dbu)}]
    set miss [expr {abs($arrival - $target)}]
    set score [expr {max($miss - 10.0, 0.0) * 10.0 + $distance}]
    if {$distance > $memory_reach} {
      set score [expr {$score + 1e6 + $distance}]
    }
    if {$score < $best_score} {
      set best $net
      set best_score $score
      set best_text [format "%.1f um from a tap that the clock reaches %.0f ps before the registers' mean, for a lead of %.0f ps" \
        $distance [expr {$target + $lead + $memory_buffer_delay - $arrival}] $lead]
    }
  }
  if {$best eq "NULL"} {
    error "cts.tcl: no tree net of $clock for [$inst getName]"
  }

  # the buffer stands just outside the keep-out on the pin edge
  set box [$inst getBBox]
  set west [expr {$pin_x < ([$box xMin] + [$box xMax]) / 2}]
  set buffer_x [expr {$west ? $pin_x - round(($halo_pin + 1.0) * $dbu) : $pin_x + round(($halo_pin + 0.5) * $dbu)}]
  set name [string map {. _} [$inst getName]]
  set buffer [odb::dbInst_create $block $memory_buffer clkbuf_$name]
  $buffer setLocation $buffer_x [expr {$pin_y - $pin_y % round($row_height * $dbu)}]
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block clknet_$name]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $best
  [$buffer findITerm Y] connect $net
  $pin connect $net
  puts "cts: [$inst getName] clocked through clkbuf_$name from [$best getName], $best_text"
}

source [file join $flow_dir scan_reorder.tcl]
global_connect
detailed_placement

# port budgets follow the mean clock arrival once the tree stands
read_constraints $sdc_file
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_skew > $design_dir/reports/cts_skew_built.txt

# setup at the slow corner, then the limits again, since setup repair can
# leave weak drivers, then hold at the fast corner
repair_limits
repair_timing -setup -setup_margin $guard_band_cts
repair_limits
repair_hold -hold_margin $hold_margin

detailed_placement
check_placement
global_connect

write_db $design_dir/cts.odb
write_def $design_dir/cts.def

estimate_parasitics -placement
write_timing_reports cts
