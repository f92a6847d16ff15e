set flow_dir [file dirname [file normalize [info script]]]
source [file join $flow_dir setup.tcl]
source [file join $flow_dir .. tools router.tcl]
# a pass reads one stage's database and writes the next
set from [expr {[info exists ::env(RECOVER_FROM)] ? $::env(RECOVER_FROM) : "route"}]
set to [expr {[info exists ::env(RECOVER_TO)] ? $::env(RECOVER_TO) : "recover"}]
read_db $design_dir/$from.odb
source [file join $flow_dir wire_rc.tcl]
set_dont_use $kit(dont_use)

set block [ord::get_db_block]
set report_dir $design_dir/reports
file mkdir $report_dir

# Recovery is timed on sign-off's extraction of the routed layout
# (RECOVER_SPEF), setup at SS and hold at FF in one session.
foreach corner $corners {
  read_spef -corner $corner $::env(RECOVER_SPEF)
}
set ::clock_tree_built 1
read_constraints $sdc_file
set_propagated_clock [all_clocks]
set slow [lindex $corners 0]
set fast [lindex $corners end]

proc worst_setup_ps {} {
  expr {1e12 * [sta::worst_slack_cmd max]}
}
proc worst_hold_ps {} {
  expr {1e12 * [sta::worst_slack_cmd min]}
}
# The memories' paths keep the setup margin that their derated typical
# views need (memory_setup_margin) and a guard for the routes laid again,
# or what they had if less: the first
# recovery without it took the node memory's paths in and out from 158.1
# and 67.0 ps to 66.6 and 18.8 ps at SS (run r16k), and no clock lead
# kept both at the margin.
set memory_inputs {}
set memory_clocks {}
set memory_nets [dict create]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      dict set memory_nets [[$iterm getNet] getName] 1
    }
  }
  foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == input"] {
    if {[get_property $pin is_register_clock]} {
      lappend memory_clocks $pin
    } else {
      lappend memory_inputs $pin
    }
  }
}
proc memory_setup_ps {} {
  global memory_inputs memory_clocks slow
  set worst 1e30
  foreach side [list [list -to $memory_inputs] [list -from $memory_clocks]] {
    foreach path_end [find_timing_paths -path_delay max -corner $slow -group_path_count 1 {*}$side] {
      set worst [expr {min($worst, 1e12 * [$path_end slack])}]
    }
  }
  return $worst
}
set start_setup [worst_setup_ps]
set start_hold [worst_hold_ps]
set start_memory [memory_setup_ps]
set memory_floor [expr {min($start_memory, $memory_setup_margin + $recover_memory_guard)}]
set setup_floor [expr {min($start_setup, $recover_setup_floor)}]
puts [format "recover: routed layout setup %.1f ps, hold %.1f ps, memory paths %.1f ps" $start_setup $start_hold $start_memory]

# SLVT cells to LVT where setup allows, in batches by the slack through
# them. The twins share footprint and pins, so no wire changes. A batch
# that takes setup below the floor, or below what the layout had if less,
# is put back and halved.
# the net of a cell's output, or NULL
proc output_net {inst} {
  set output "NULL"
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      set output [$iterm getNet]
    }
  }
  return $output
}

# Offers of {slack instance master new_master}, best slack first, are
# tried in batches of an eighth. A batch after which the check script
# fails is put back and halved, down to single cells. The cells kept are
# returned.
proc swap_in_batches {offers check} {
  set kept {}
  set batch [expr {max(1, [llength $offers] / 8)}]
  set position 0
  while {$position < [llength $offers]} {
    set group [lrange $offers $position [expr {$position + $batch - 1}]]
    foreach entry $group {
      replace_cell [sta::db_inst_to_sta [lindex $entry 1]] [get_lib_cells */[lindex $entry 3]]
    }
    if {![uplevel 1 [list expr $check]]} {
      foreach entry $group {
        replace_cell [sta::db_inst_to_sta [lindex $entry 1]] [get_lib_cells */[lindex $entry 2]]
      }
      if {$batch == 1} {
        incr position
      } else {
        set batch [expr {max(1, $batch / 2)}]
      }
      continue
    }
    foreach entry $group {
      lappend kept [lindex $entry 1]
    }
    incr position [llength $group]
  }
  return $kept
}

proc lvt_twin {master_name} {
  if {![regsub {_ASAP7_75t_SL$} $master_name {_ASAP7_75t_L} twin]} {
    return ""
  }
  return $twin
}
set candidates {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set twin [lvt_twin [$master getName]]
  if {$twin eq "" || [$inst isDoNotTouch] || [[ord::get_db] findMaster $twin] eq "NULL"} {
    continue
  }
  # the clock network keeps its cells, since its arrivals set the skew
  set output [output_net $inst]
  if {$output eq "NULL" || [$output getSigType] eq "CLOCK" || [string match ICG* [$master getName]]} {
    continue
  }
  set slack 1e30
  foreach pin [get_pins -of_objects [sta::db_inst_to_sta $inst] -filter "direction == output"] {
    set pin_slack [get_property $pin slack_max]
    if {$pin_slack ne "INF" && $pin_slack < $slack} {
      set slack $pin_slack
    }
  }
  if {$slack >= $recover_lvt_slack} {
    lappend candidates [list $slack $inst [$master getName] $twin]
  }
}
set candidates [lsort -real -decreasing -index 0 $candidates]
set swapped [llength [swap_in_batches $candidates {[worst_setup_ps] >= $setup_floor && [memory_setup_ps] >= $memory_floor}]]
puts [format "recover: %d of %d SLVT cells with %.0f ps of setup taken to LVT, setup %.1f ps, hold %.1f ps" \
  $swapped [llength $candidates] $recover_lvt_slack [worst_setup_ps] [worst_hold_ps]]

# Cells that setup repair sized up go down to the smallest size of their
# family and threshold where setup allows, in batches that stand only
# while setup keeps its floor, hold keeps what it had and no limit breaks.
# Hold buffers are among them: hold repair gave 897 of 1,461 the BUFx4,
# where the smaller BUFx2 only adds delay to a path that needs it (run
# r16h). Their pins move, so their nets are routed again below.
proc limit_violations {} {
  expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] + [sta::max_fanout_violation_count]}
}
proc smallest_of {master_name} {
  global kit
  if {![regexp {^([A-Z0-9]+?)x(\d+)(f|DC)?(_ASAP7_75t_\w+)$} $master_name -> family drive form flavour]} {
    return ""
  }
  set best ""
  set best_drive $drive
  foreach cell [get_lib_cells */${family}x*${flavour}] {
    set name [get_name $cell]
    if {![regexp "^${family}x(\\d+)${form}${flavour}\$" $name -> other] || $name in $kit(dont_use)} {
      continue
    }
    if {$other < $best_drive} {
      set best $name
      set best_drive $other
    }
  }
  return $best
}
set resize_offers {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$inst getName]
  if {[$inst isDoNotTouch] || [regexp {^(spare_|input|output|clk|clockgate)} $name] || [$master isSequential]} {
    continue
  }
  set output [output_net $inst]
  if {$output eq "NULL" || [$output getSigType] eq "CLOCK" || [regexp {^(ICG|TIE|CKINV)} [$master getName]]} {
    continue
  }
  # a weak cell on a wide net leaves slow edges once the net is routed again
  set smaller [smallest_of [$master getName]]
  if {$smaller eq "" || [llength [$output getITerms]] - 1 > $recover_size_fanout || [llength [$output getBTerms]] > 0} {
    continue
  }
  # A driver of a memory input keeps its size. These nets run far to the
  # macros' pin edges, and a BUFx3 on a memory address net taken to BUFx2
  # left the node memory's input 41.6 ps of its 50 ps margin once the net
  # was routed again, though the session had kept the memory floor (run r20b).
  if {[dict exists $memory_nets [$output getName]]} {
    continue
  }
  set slack [get_property [lindex [get_pins -of_objects [sta::db_inst_to_sta $inst] -filter "direction == output"] 0] slack_max]
  if {$slack ne "INF" && $slack >= $recover_size_slack} {
    lappend resize_offers [list $slack $inst [$master getName] $smaller]
  }
}
set resize_offers [lsort -real -decreasing -index 0 $resize_offers]
set hold_floor [expr {min([worst_hold_ps], $recover_hold_margin + $recover_hold_guard)}]
set violations [limit_violations]
set resized [swap_in_batches $resize_offers \
  {[worst_setup_ps] >= $setup_floor && [memory_setup_ps] >= $memory_floor && [worst_hold_ps] >= $hold_floor &&
   [limit_violations] <= $violations}]
puts [format "recover: %d of %d cells with %.0f ps of setup taken to their smallest size, setup %.1f ps, hold %.1f ps" \
  [llength $resized] [llength $resize_offers] $recover_size_slack [worst_setup_ps] [worst_hold_ps]]

# Hold buffers that their paths can spare: a buffer goes where its path
# keeps the routed hold margin at FF without it, with a guard for the wire
# that routing its net again changes. Any path that then reads short is
# repaired again by the ECO stage.
set hold_buffers {}
foreach inst [$block getInsts] {
  if {![regexp {^hold[0-9]+$} [$inst getName]] || [[$inst getMaster] getName] ni $kit(hold_buffers)} {
    continue
  }
  if {[[$inst findITerm A] getNet] ne "NULL" && [[$inst findITerm Y] getNet] ne "NULL"} {
    lappend hold_buffers $inst
  }
}

# register and port ends in the fan-out of a net, through logic
proc fanout_ends {net} {
  set ends {}
  set seen [dict create]
  set pending [list $net]
  while {[llength $pending] > 0} {
    set pending [lassign $pending net]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach bterm [$net getBTerms] {
      lappend ends [$bterm getName]
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isBlock] || [$master isSequential]} {
        lappend ends [$inst getName]
        continue
      }
      foreach term [$inst getITerms] {
        if {[$term isOutputSignal] && [$term getNet] ne "NULL"} {
          lappend pending [$term getNet]
        }
      }
    }
  }
  return [lsort -unique $ends]
}

# The buffers are taken in order of the slack they leave. Each end keeps
# the delay already taken from the paths into it, and a buffer goes only
# where its own path keeps the margin after all that its ends have lost,
# as if every loss lay on that one path.
set offers {}
foreach inst $hold_buffers {
  set name [$inst getName]
  set slack [get_property [get_pins $name/Y] slack_min]
  if {$slack eq "INF"} {
    continue
  }
  # the early arrivals are those of the fast corner
  set delay 0.0
  foreach edge {rise fall} {
    set delay [expr {max($delay, [get_property [get_pins $name/Y] arrival_min_$edge] \
      - [get_property [get_pins $name/A] arrival_min_$edge])}]
  }
  set left [expr {$slack - $delay - $recover_hold_guard}]
  if {$left >= $recover_hold_margin} {
    lappend offers [list $left $inst $delay]
  }
}
set chosen {}
set taken [dict create]
foreach offer [lsort -real -decreasing -index 0 $offers] {
  lassign $offer left inst delay
  set ends [fanout_ends [[$inst findITerm Y] getNet]]
  set lost 0.0
  foreach end $ends {
    if {[dict exists $taken $end]} {
      set lost [expr {max($lost, [dict get $taken $end])}]
    }
  }
  if {$left - $lost < $recover_hold_margin} {
    continue
  }
  foreach end $ends {
    dict set taken $end [expr {$lost + $delay}]
  }
  lappend chosen [$inst getName]
}
set changed_nets {}
foreach name $chosen {
  lappend changed_nets [[[[$block findInst $name] findITerm A] getNet] getName]
}
foreach inst $resized {
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
      lappend changed_nets [[$iterm getNet] getName]
    }
  }
}
set changed_nets [lsort -unique $changed_nets]

# removal and routing of the nets that it joins
if {[llength $changed_nets] > 0} {
  remove_fillers
  set_routing_layers -signal [join $kit(signal_layers) -] -clock [join $kit(clock_layers) -]
  global_route -start_incremental
  if {[llength $chosen] > 0} {
    remove_buffers {*}$chosen
  }
  # a net between two removed buffers goes with them
  foreach name $changed_nets {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  detailed_placement
  filler_placement -prefix DECAP_ [gap_cells]
  check_placement
  global_connect
  global_route -end_incremental
  detailed_route {*}$detailed_route_options -output_drc $report_dir/${to}_drc.rpt -verbose 1
  set report [open $report_dir/${to}_drc.rpt r]
  set markers [regexp -all -line {^\s*violation type} [read $report]]
  close $report
  set left 0
  foreach name $chosen {
    if {[$block findInst $name] ne "NULL"} {
      incr left
    }
  }
  if {$left > 0} {
    error "recover.tcl: $left of the hold buffers chosen were not removed"
  }
  puts "recover: [llength $chosen] hold buffers removed, [llength $changed_nets] nets routed again, $markers router markers left"
}

write_db $design_dir/$to.odb
write_def $design_dir/$to.def
