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

# The clock's arrival at a pin, midway between its early and late edges,
# as the taps are read.
proc pin_arrival {pin} {
  expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2.0}
}

# The tap for a clock buffer at a pin: of the taps within the tolerance
# (10 ps unless given) of the target arrival, the nearest; one beyond the
# reach only when none lies within it, and then paying for its distance
# twice. Returns the net and the distance and arrival of the tap.
proc nearest_tap {taps target pin_x pin_y reach {tolerance 10.0}} {
  global dbu
  set best "NULL"
  set best_score 1e30
  set best_distance 0.0
  set best_arrival 0.0
  foreach {net x y arrival} $taps {
    set distance [expr {(abs($x - $pin_x) + abs($y - $pin_y)) / double($dbu)}]
    set miss [expr {abs($arrival - $target)}]
    set score [expr {max($miss - $tolerance, 0.0) * 10.0 + $distance}]
    if {$distance > $reach} {
      set score [expr {$score + 1e6 + $distance}]
    }
    if {$score < $best_score} {
      set best $net
      set best_score $score
      set best_distance $distance
      set best_arrival $arrival
    }
  }
  list $best $best_distance $best_arrival
}

# a clock buffer of its own between a tap and a pin, at the given place
proc tap_buffer {block master name x y tap pin} {
  set buffer [odb::dbInst_create $block $master clkbuf_$name]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block clknet_$name]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $tap
  [$buffer findITerm Y] connect $net
  if {[$pin getNet] ne "NULL"} {
    $pin disconnect
  }
  $pin connect $net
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
  lassign [nearest_tap [dict get $candidates $clock] $target $pin_x $pin_y $memory_reach] best distance arrival
  if {$best eq "NULL"} {
    error "cts.tcl: no tree net of $clock for [$inst getName]"
  }

  # the buffer stands just outside the keep-out on the pin edge
  set box [$inst getBBox]
  set west [expr {$pin_x < ([$box xMin] + [$box xMax]) / 2}]
  set buffer_x [expr {$west ? $pin_x - round(($halo_pin + 1.0) * $dbu) : $pin_x + round(($halo_pin + 0.5) * $dbu)}]
  set name [string map {. _} [$inst getName]]
  tap_buffer $block $memory_buffer $name $buffer_x [expr {$pin_y - $pin_y % round($row_height * $dbu)}] $best $pin
  puts [format "cts: %s clocked through clkbuf_%s from %s, %.1f um from a tap that the clock reaches %.0f ps before the registers' mean, for a lead of %.0f ps" \
    [$inst getName] $name [$best getName] $distance [expr {$target + $lead + $memory_buffer_delay - $arrival}] $lead]
}

# The clock gates above the input-capture registers that the block names
# are fed from a tap of the tree ahead of the gate's own clock, each
# through a clock buffer of its own beside the gate, so that the whole
# gated bank is clocked early and its input ports need less hold repair.
# The gate keeps its enable, and the scan reorder puts the led leaves at
# the head of each chain. Each gate's lead is the one asked for, or less
# where the gate's own paths bound it, read on this stage's estimates:
# the hold slack at FF of every path that the bank launches, less the hold
# margin, leaving out the memories that are led with it; the setup slack
# at SS into the bank and the gate's enable, less the guard band, over the
# growth of a lead from FF to SS. A gate with less room than the least
# lead keeps its clock. A group led with memories has one lead for all its
# gates, the least of theirs, and the memories' clock buffers take a tap
# that much earlier, so the paths between them keep their hold; that lead
# is also bound by the hold slack at FF into those memories from outside
# the group.

# Worst slack in ps of the paths that the options select at a corner, of
# those whose end lies on none of the instances named, or 1e30. Shift hops
# into a scan input are left out: the scan reorder puts the led leaves
# together at the head of each chain, so hops between them keep their
# hold, and only one hop a chain leaves a led leaf.
proc corner_slack {kind corner skip args} {
  set worst 1e30
  foreach path_end [find_timing_paths -path_delay $kind -corner $corner -group_path_count 1000 -endpoint_path_count 1 {*}$args] {
    set pin [$path_end pin]
    if {[get_property $pin is_port]} {
      set inst ""
    } elseif {[get_property $pin lib_pin_name] eq "SI"} {
      continue
    } else {
      set inst [get_full_name [get_cells -of_objects $pin]]
    }
    if {[lsearch -exact $skip $inst] < 0} {
      set worst [expr {min($worst, 1e12 * [$path_end slack])}]
    }
  }
  return $worst
}

# The taps of a clock that feed no memory's clock buffer. A gate hung on a
# memory's tap net loads it and clocks that memory later, which cost 164
# hold buffers at the query-vector memories' inputs on run r16f.
proc gate_taps {taps memory_taps} {
  set kept {}
  foreach {net x y arrival} $taps {
    if {[lsearch -exact $memory_taps $net] < 0} {
      lappend kept $net $x $y $arrival
    }
  }
  return $kept
}
set memory_taps {}
foreach {inst clock} $memory_clocks {
  lappend memory_taps [[[$block findInst clkbuf_[string map {. _} [$inst getName]]] findITerm A] getNet]
}

set led_gates {}
if {[info exists input_clock_leads]} {
  set outputs [get_ports -filter "direction == output" {cand_* bnd_* qry_* res_* axi_*}]
  # without a buffer named, each gate's clock pin joins its tap's net
  set input_buffer [expr {$input_clock_buffer eq "" ? "NULL" : [[ord::get_db] findMaster $input_clock_buffer]}]
  set input_buffer_delay [expr {$input_clock_buffer eq "" ? 0.0 : $input_clock_buffer_delay}]
  foreach {pattern asked memories} $input_clock_leads {
    set gates {}
    set group_registers {}
    foreach inst [$block getInsts] {
      if {![string match $pattern [$inst getName]]} {
        continue
      }
      set driver [clock_gate_of [[$inst findITerm CLK] getNet]]
      if {$driver eq "NULL"} {
        error "cts.tcl: register [$inst getName] of $pattern has no clock gate above it"
      }
      if {[lsearch -exact $gates $driver] < 0} {
        lappend gates $driver
      }
    }
    if {[llength $gates] == 0} {
      error "cts.tcl: no register matches $pattern"
    }

    # each gate's room
    set leads [dict create]
    foreach gate $gates {
      set sinks {}
      foreach register [registers_below [[$gate findITerm GCLK] getNet]] {
        lappend sinks {*}[get_pins -of_objects [sta::db_inst_to_sta $register] -filter "is_register_clock"]
      }
      foreach pin $sinks {
        lappend group_registers [get_full_name [get_cells -of_objects $pin]]
      }
      set data_pins [get_pins -of_objects [get_cells -of_objects $sinks] -filter "direction == input && is_register_clock == 0"]
      set launch_hold [corner_slack min FF $memories -from $sinks]
      set setup_in [corner_slack max SS {} -to $data_pins]
      set enable_setup [corner_slack max SS {} -to [get_pins [$gate getName]/ENA]]
      set lead [expr {min($asked, $launch_hold - $hold_margin,
        (min($setup_in, $enable_setup) - $guard_band_cts) / $input_clock_lead_growth)}]
      # a register that reaches a functional output port would move its
      # early clock-to-output by the whole lead; scan_out takes the tail of
      # its chain, which the reorder keeps off the led leaves
      if {[llength [find_timing_paths -path_delay max -from $sinks -to $outputs -group_path_count 1]] > 0} {
        puts "cts: [$gate getName] ($pattern) clocks a register that reaches an output port"
        set lead -1.0
      }
      dict set leads $gate $lead
      puts [format "cts: %s (%s): %d registers, launch hold %.1f ps at FF, setup in %.1f and enable %.1f ps at SS, room for %.1f ps" \
        [$gate getName] $pattern [llength $sinks] $launch_hold $setup_in $enable_setup $lead]
    }
    if {[llength $memories] > 0} {
      set common [tcl::mathfunc::min {*}[dict values $leads]]
      foreach memory $memories {
        set inst [$block findInst $memory]
        if {$inst eq "NULL"} {
          error "cts.tcl: no memory $memory for $pattern"
        }
        set pins [get_pins -of_objects [get_cells $memory] -filter "direction == input && is_register_clock == 0"]
        # the worst path into the memory from a register outside the group
        set outside 1e30
        foreach path_end [find_timing_paths -path_delay min -corner FF -to $pins -group_path_count 1000 -endpoint_path_count 10] {
          set start_pin [get_property $path_end startpoint]
          set start [expr {[get_property $start_pin is_port] ? "" : [get_full_name [get_cells -of_objects $start_pin]]}]
          if {[lsearch -exact $group_registers $start] < 0} {
            set outside [expr {min($outside, 1e12 * [$path_end slack])}]
          }
        }
        set common [expr {min($common, $outside - $hold_margin)}]
        puts [format "cts: %s led with %s: hold into it from outside the group %.1f ps at FF" $memory $pattern $outside]
      }
      foreach gate $gates {
        dict set leads $gate $common
      }
    }

    foreach gate $gates {
      set lead [dict get $leads $gate]
      if {$lead < $input_clock_least_lead} {
        puts [format "cts: %s (%s) keeps its clock, room for %.1f ps" [$gate getName] $pattern $lead]
        continue
      }
      set pin [$gate findITerm CLK]
      set clock [clock_source [$pin getNet]]
      if {![dict exists $candidates $clock]} {
        dict set candidates $clock [tree_taps $block $clock]
      }
      set own [pin_arrival [get_pins [$gate getName]/CLK]]
      set target [expr {$own - $lead - $input_buffer_delay}]
      lassign [$pin getAvgXY] found pin_x pin_y
      lassign [nearest_tap [gate_taps [dict get $candidates $clock] $memory_taps] $target $pin_x $pin_y $input_clock_reach] \
        best distance arrival
      if {$best eq "NULL"} {
        error "cts.tcl: no tree net of $clock for [$gate getName]"
      }
      lassign [$gate getLocation] gate_x gate_y
      set name [string map {. _ [ _ ] _ $ _ \\ {}} [$gate getName]]
      if {$input_buffer eq "NULL"} {
        $pin disconnect
        $pin connect $best
        set through "directly"
      } else {
        tap_buffer $block $input_buffer $name $gate_x $gate_y $best $pin
        set through "through clkbuf_$name"
      }
      lappend led_gates [$gate getName]
      puts [format "cts: %s (%s) clocked %s from %s, %.1f um away, %.0f ps ahead of its own clock for a lead of %.1f ps" \
        [$gate getName] $pattern $through [$best getName] $distance [expr {$own - $arrival - $input_buffer_delay}] $lead]
    }
    # the memories led with the group move to a tap the same lead earlier
    if {[llength $memories] > 0 && $common >= $input_clock_least_lead} {
      foreach memory $memories {
        set buffer [$block findInst clkbuf_[string map {. _} $memory]]
        set input [$buffer findITerm A]
        set own [pin_arrival [get_pins [$buffer getName]/A]]
        lassign [$input getAvgXY] found pin_x pin_y
        lassign [nearest_tap [dict get $candidates [clock_source [$input getNet]]] [expr {$own - $common}] $pin_x $pin_y $memory_reach \
          $input_clock_memory_tolerance] best distance arrival
        $input disconnect
        $input connect $best
        puts [format "cts: %s moved to %s, %.1f um away, %.0f ps earlier, with %s" $memory [$best getName] $distance \
          [expr {$own - $arrival}] $pattern]
      }
    }
  }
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
