# Spare cells for metal-only fixes, placed after global placement. One
# cluster stands among the cells of every square of spare_pitch that holds
# enough of them, and a second one where the block's control logic is
# dense. Inputs are tied low, outputs stay open and every spare is kept from
# repair, except the flip-flops, which hang on the clock root so that the
# tree builder takes them as sinks.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set db [ord::get_db]

proc square_of {x y} {
  global core_x0 core_y0 spare_pitch
  list [expr {int(($x - $core_x0) / $spare_pitch)}] [expr {int(($y - $core_y0) / $spare_pitch)}]
}

# every standard cell of the global placement: its place and the squares
# it counts in, its own and, for the control logic, that square's second
set cell_places {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER}} {
    continue
  }
  lassign [$inst getLocation] x y
  set x [expr {$x / double($dbu)}]
  set y [expr {$y / double($dbu)}]
  set unit [lindex [split [$inst getName] .] 0]
  set keys {}
  foreach kind [expr {$unit in $spare_control_units ? {base control} : {base}}] {
    lappend keys [list [square_of $x $y] $kind]
  }
  lappend cell_places $x $y $keys
}

# centre of the cells of each square
set squares [dict create]
foreach {x y keys} $cell_places {
  foreach key $keys {
    if {![dict exists $squares $key]} {
      dict set squares $key {0 0.0 0.0}
    }
    lassign [dict get $squares $key] count sum_x sum_y
    dict set squares $key [list [incr count] [expr {$sum_x + $x}] [expr {$sum_y + $y}]]
  }
}

# A cluster goes to the cell nearest the centre of each square that holds
# enough cells, so that it lands in a row among them and never on a macro.
set targets [dict create]
dict for {key entry} $squares {
  lassign $entry count sum_x sum_y
  set least [expr {[lindex $key 1] eq "base" ? $spare_square_cells : $spare_control_cells}]
  if {$count >= $least} {
    dict set targets $key [list [expr {$sum_x / $count}] [expr {$sum_y / $count}] 1e30 0 0]
  }
}
foreach {x y keys} $cell_places {
  foreach key $keys {
    if {![dict exists $targets $key]} {
      continue
    }
    lassign [dict get $targets $key] centre_x centre_y best
    set distance [expr {hypot($x - $centre_x, $y - $centre_y)}]
    if {$distance < $best} {
      dict set targets $key [list $centre_x $centre_y $distance $x $y]
    }
  }
}
set origins {}
foreach key [lsort [dict keys $targets]] {
  lassign [dict get $targets $key] centre_x centre_y distance x y
  lappend origins [expr {min($x, $core_x1 - $spare_cluster_width - 1.0)}] $y [lindex $key 1]
}

# the clock root, which the tree builder buffers later
set clock_net [[$block findBTerm $spare_clock_port] getNet]
lassign $kit(tie_cells) tie_cell tie_pin
set tie_master [$db findMaster $tie_cell]

set cluster 0
set kept {}
foreach {origin_x origin_y kind} $origins {
  set prefix [format "spare_%s%03d" [string index $kind 0] $cluster]
  set x [expr {$core_x0 + round(($origin_x - $core_x0) / $site_width) * $site_width}]
  set y [expr {$core_y0 + round(($origin_y - $core_y0) / $row_height) * $row_height}]
  set start_x $x
  set tie_net "NULL"
  set tie_loads $spare_tie_fanout
  set ties 0
  set index 0
  foreach {master_name count} $spare_cluster {
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
      error "spare_cells.tcl: no cell $master_name"
    }
    for {set copy 0} {$copy < $count} {incr copy} {
      set inst [odb::dbInst_create $block $master ${prefix}_$index]
      incr index
      $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
      $inst setPlacementStatus PLACED
      set x [expr {$x + [$master getWidth] / double($dbu)}]
      if {$x - $start_x > $spare_cluster_width} {
        set x $start_x
        set y [expr {$y + $row_height}]
      }
      set flop [expr {[$master findMTerm $spare_clock_pin] ne "NULL"}]
      foreach term [$master getMTerms] {
        if {[$term getSigType] in {POWER GROUND} || [$term getIoType] ne "INPUT"} {
          continue
        }
        set iterm [$inst findITerm [$term getName]]
        if {[$term getName] eq $spare_clock_pin} {
          $iterm connect $clock_net
          continue
        }
        if {$tie_loads >= $spare_tie_fanout} {
          set tie [odb::dbInst_create $block $tie_master ${prefix}_tie$ties]
          $tie setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
          $tie setPlacementStatus PLACED
          set x [expr {$x + [$tie_master getWidth] / double($dbu)}]
          set tie_net [odb::dbNet_create $block ${prefix}_low$ties]
          [$tie findITerm $tie_pin] connect $tie_net
          lappend kept $tie $tie_net
          incr ties
          set tie_loads 0
        }
        $iterm connect $tie_net
        incr tie_loads
      }
      if {!$flop} {
        lappend kept $inst
      }
    }
  }
  incr cluster
}
global_connect

# kept from repair once connected, since a kept net takes no new pin
foreach object $kept {
  $object setDoNotTouch 1
}
puts "spare_cells: $cluster clusters placed"
