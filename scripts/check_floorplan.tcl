# openroad -no_init -exit scripts/check_floorplan.tcl
# env: KIT (kit set-up), BLOCK_DIR (block files), CHECK_DEF (placed DEF), CHECK_CHAINS=1 once the
# scan chains are stitched

foreach name {KIT BLOCK_DIR CHECK_DEF} {
  if {![info exists ::env($name)]} {
    puts "check_floorplan: $name is not set"
    exit 2
  }
}
source $::env(KIT)
source [file join $::env(BLOCK_DIR) setup.tcl]
set check_chains [expr {[info exists ::env(CHECK_CHAINS)] && $::env(CHECK_CHAINS) eq "1"}]

read_lef $kit(tech_lef)
foreach lef [concat $kit(cell_lefs) $kit(macro_lefs)] {
  read_lef $lef
}
read_def $::env(CHECK_DEF)

set block [ord::get_db_block]
if {$block eq "NULL"} {
  puts "check_floorplan: no design in $::env(CHECK_DEF)"
  exit 2
}
set dbu [$block getDbUnitsPerMicron]
set failures 0

proc fail {message} {
  global failures
  incr failures
  puts "FAIL $message"
}

proc um {value} {
  global dbu
  expr {$value / double($dbu)}
}

proc dbu_of {value} {
  global dbu
  expr {round($value * $dbu)}
}

proc overlap_area {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  set width [expr {min($ax1, $bx1) - max($ax0, $bx0)}]
  set height [expr {min($ay1, $by1) - max($ay0, $by0)}]
  if {$width <= 0 || $height <= 0} {
    return 0
  }
  expr {double($width) * $height}
}

# the core L as two boxes: the south leg and the west leg above it
set core_boxes [list \
  [list [dbu_of $core_x0] [dbu_of $core_y0] [dbu_of $core_x1] [dbu_of $core_notch_y]] \
  [list [dbu_of $core_x0] [dbu_of $core_notch_y] [dbu_of $core_notch_x] [dbu_of $core_y1]]]
proc inside_core {box} {
  global core_boxes
  set covered 0.0
  foreach core $core_boxes {
    set covered [expr {$covered + [overlap_area $box $core]}]
  }
  lassign $box x0 y0 x1 y1
  expr {abs($covered - double($x1 - $x0) * ($y1 - $y0)) < 1.0}
}

# die outline
set expected {}
foreach value $die_outline {
  lappend expected [dbu_of $value]
}
set die_box [$block getDieArea]
set found_outline {}
set polygon [$block getDieAreaPolygon]
set points [$polygon getPoints]
for {set index 0} {$index < [$points size]} {incr index} {
  set point [$points get $index]
  lappend found_outline [$point x] [$point y]
}
set expected_points [lsort -unique [lmap {x y} $expected {list $x $y}]]
set found_points [lsort -unique [lmap {x y} $found_outline {list $x $y}]]
if {$expected_points ne $found_points} {
  fail "die outline $found_outline is not the planned L $expected"
}
puts "die: L of [format %.2f $die_width] x [format %.2f $die_height] um, notch above x [format %.2f $notch_x], y [format %.2f $notch_y]"

# macros: placed, fixed, on the grid, inside the core with their keep-outs
set manufacturing_grid [dbu_of 0.001]
set macros {}
set keepouts {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  lappend macros $inst
  set name [$inst getName]
  if {![$inst isFixed]} {
    fail "macro $name is not fixed ([$inst getPlacementStatus])"
  }
  lassign [$inst getLocation] x y
  if {$x % $manufacturing_grid != 0 || $y % $manufacturing_grid != 0} {
    fail "macro $name at ($x, $y) is off the manufacturing grid"
  }
  set orient [$inst getOrient]
  if {$orient ni {R0 MY MX R180}} {
    fail "macro $name is turned ($orient): its M4 pins would leave their track direction"
  }

  # pin side from the signal pins' shapes, as placed
  set box [$inst getBBox]
  set box_list [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  set west 0
  set east 0
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ne "SIGNAL"} {
      continue
    }
    set pin_box [$iterm getBBox]
    if {[$pin_box xMin] - [$box xMin] < [$box xMax] - [$pin_box xMax]} {
      incr west
    } else {
      incr east
    }
  }
  if {$west > 0 && $east > 0} {
    fail "macro $name has pins on both vertical edges"
  }
  set side [expr {$west > 0 ? "west" : "east"}]
  set left [dbu_of [expr {$side eq "west" ? $halo_pin : $halo_side}]]
  set right [dbu_of [expr {$side eq "east" ? $halo_pin : $halo_side}]]
  set keepout [list [expr {[$box xMin] - $left}] [expr {[$box yMin] - [dbu_of $halo_side]}] \
    [expr {[$box xMax] + $right}] [expr {[$box yMax] + [dbu_of $halo_side]}]]
  lappend keepouts $inst $keepout
  if {![inside_core $keepout]} {
    fail "macro $name with its keep-out leaves the core L (touches an edge or the notch)"
  }

  # the pins face logic: a strip beyond the pin-side keep-out holds rows
  set strip_width [dbu_of 4.0]
  if {$side eq "west"} {
    set strip [list [expr {[lindex $keepout 0] - $strip_width}] [$box yMin] [lindex $keepout 0] [$box yMax]]
  } else {
    set strip [list [lindex $keepout 2] [$box yMin] [expr {[lindex $keepout 2] + $strip_width}] [$box yMax]]
  }
  set row_cover 0.0
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    set row_cover [expr {$row_cover + [overlap_area $strip [list [$row_box xMin] [$row_box yMin] [$row_box xMax] [$row_box yMax]]]}]
  }
  lassign $strip sx0 sy0 sx1 sy1
  set strip_area [expr {double($sx1 - $sx0) * ($sy1 - $sy0)}]
  if {$row_cover < 0.9 * $strip_area} {
    fail "macro $name faces its pins ($side) to [format %.0f [expr {100.0 * $row_cover / $strip_area}]]% rows, not to logic"
  }
  puts [format "macro %-28s %-6s %s pins, at %.3f %.3f" $name $orient $side [um [$box xMin]] [um [$box yMin]]]
}
if {[llength $macros] != 7} {
  fail "[llength $macros] macros, the plan has 7"
}
foreach {inst keepout} $keepouts {
  foreach other $macros {
    if {$other eq $inst} {
      continue
    }
    set box [$other getBBox]
    if {[overlap_area $keepout [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]] > 0} {
      fail "macro [$other getName] lies in the keep-out of [$inst getName]"
    }
  }
}

# standard cells: placed, out of the keep-outs; utilization on the L
set cell_area 0.0
set unplaced 0
set in_keepout 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  if {![$inst isPlaced]} {
    incr unplaced
    continue
  }
  set box [$inst getBBox]
  set cell [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
  foreach {macro keepout} $keepouts {
    if {[overlap_area $cell $keepout] > 0} {
      incr in_keepout
      if {$in_keepout <= 10} {
        puts "  [$inst getName] at [um [$box xMin]] [um [$box yMin]] lies in the keep-out of [$macro getName]"
      }
    }
  }
}
if {$unplaced > 0} {
  fail "$unplaced standard cells are not placed"
}
if {$in_keepout > 0} {
  fail "$in_keepout standard cells lie in macro keep-outs"
}
set core_area 0.0
foreach core $core_boxes {
  lassign $core x0 y0 x1 y1
  set core_area [expr {$core_area + double($x1 - $x0) * ($y1 - $y0)}]
}
set keepout_area 0.0
foreach {macro keepout} $keepouts {
  foreach core $core_boxes {
    set keepout_area [expr {$keepout_area + [overlap_area $keepout $core]}]
  }
}
set free_area [expr {$core_area - $keepout_area}]
set utilization [expr {$cell_area / $free_area}]
puts [format "utilization on the L: %.1f%% (cells and taps %.1f um2 over %.1f um2; core %.1f, keep-outs %.1f), band %.0f-%.0f%%" \
  [expr {100 * $utilization}] [expr {$cell_area / $dbu / $dbu}] [expr {$free_area / $dbu / $dbu}] \
  [expr {$core_area / $dbu / $dbu}] [expr {$keepout_area / $dbu / $dbu}] \
  [expr {100 * [lindex $utilization_band 0]}] [expr {100 * [lindex $utilization_band 1]}]]
if {$utilization < [lindex $utilization_band 0] || $utilization > [lindex $utilization_band 1]} {
  fail "utilization [format %.1f%% [expr {100 * $utilization}]] is outside the band"
}

# pins: west ports on the west edge, all others on the south edge
set die_x0 [$die_box xMin]
set die_y0 [$die_box yMin]
set pin_count 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net ne "NULL" && [$net isSpecial]} {
    continue
  }
  set name [$bterm getName]
  set side south
  foreach pattern $west_ports {
    if {[string match $pattern $name]} {
      set side west
    }
  }
  set bpins [$bterm getBPins]
  if {[llength $bpins] == 0} {
    fail "port $name has no pin"
    continue
  }
  foreach bpin $bpins {
    foreach pin_box [$bpin getBoxes] {
      incr pin_count
      set layer [[$pin_box getTechLayer] getName]
      if {$layer ni $signal_layers} {
        fail "port $name is on $layer, above the signal layers"
      }
      if {[$pin_box xMin] == $die_x0} {
        set edge west
      } elseif {[$pin_box yMin] == $die_y0} {
        set edge south
      } elseif {[$pin_box yMax] == [$die_box yMax]} {
        set edge north
      } elseif {[$pin_box xMax] == [$die_box xMax]} {
        set edge east
      } elseif {[$pin_box xMax] == [dbu_of $notch_x] || [$pin_box yMax] == [dbu_of $notch_y]} {
        set edge notch
      } else {
        set edge inner
      }
      if {$edge ne $side} {
        fail "port $name at ([um [$pin_box xMin]], [um [$pin_box yMin]]) is on the $edge edge, not the $side edge"
      }
    }
  }
}
puts "pins: $pin_count checked against their sides"

# signal wiring, where there is any, stays on M1 to M7
set high_wires 0
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  foreach shape [$wire getShapes] {
    if {![$shape isVia] && [[$shape getTechLayer] getName] ni $signal_layers} {
      incr high_wires
      break
    }
  }
}
if {$high_wires > 0} {
  fail "$high_wires signal nets have wires above M7"
}

# scan chains, once stitched: each runs from a scan_in port through scan
# flops to a scan_out port, and every scan flop but the spares is in
# exactly one
set scan_flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]]} {
    lappend scan_flops $inst
  }
}
if {$check_chains} {
  set visited [dict create]
  set chains 0
  foreach bterm [$block getBTerms] {
    if {![string match scan_in* [$bterm getName]]} {
      continue
    }
    set net [$bterm getNet]
    set length 0
    set reached_output 0
    while {$net ne "NULL"} {
      # next scan input behind this net, through buffers, inverters and
      # lock-up latches, which may also feed functional logic
      set next "NULL"
      set found {}
      set pending [list $net]
      while {[llength $pending] > 0} {
        set pending [lassign $pending wire]
        foreach sink [$wire getBTerms] {
          if {[string match scan_out* [$sink getName]]} {
            set reached_output 1
          }
        }
        foreach iterm [$wire getITerms] {
          if {![$iterm isInputSignal]} {
            continue
          }
          set cell [$iterm getInst]
          set cell_master [[$cell getMaster] getName]
          if {[[$iterm getMTerm] getName] eq "SI" && [string match SDFH* $cell_master]} {
            lappend found $cell
          } elseif {[regexp {^(BUF|INV|HB|DLL)} $cell_master]} {
            foreach output [$cell getITerms] {
              if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                lappend pending [$output getNet]
              }
            }
          }
        }
      }
      if {[llength $found] > 1} {
        fail "the chain from [$bterm getName] branches after [llength $found] scan flops"
      } elseif {[llength $found] == 1} {
        set cell [lindex $found 0]
        if {[dict exists $visited [$cell getName]]} {
          fail "scan flop [$cell getName] is on two chains or in a loop"
          break
        }
        dict set visited [$cell getName] 1
        incr length
        set next [[$cell findITerm QN] getNet]
      }
      if {$reached_output} {
        break
      }
      set net $next
    }
    if {$length > 0} {
      incr chains
      if {!$reached_output} {
        fail "the chain from [$bterm getName] reaches no scan_out port"
      }
    }
  }
  set missing [expr {[llength $scan_flops] - [dict size $visited]}]
  puts "scan: $chains chains hold [dict size $visited] of [llength $scan_flops] scan flops"
  if {$chains == 0 || $missing != 0} {
    fail "$missing scan flops are on no chain"
  }
} else {
  puts "scan: [llength $scan_flops] scan flops, chains not stitched yet and not checked"
}

if {$failures > 0} {
  puts "check_floorplan: $failures failures"
  exit 1
}
puts "check_floorplan: pass"
