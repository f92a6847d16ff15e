set flow_dir [file dirname [file normalize [info script]]]
source [file join $flow_dir setup.tcl]
read_db $design_dir/final.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc microns {args} {
  global dbu
  lmap value $args {format %.10g [expr {$value / double($dbu)}]}
}

# The layout tool's own abstract gives the bounding box alone, so the
# abstract is written here with the die's polygon as its outline. A die
# area stored as a plain rectangle falls back to the plan's outline.
set die [$block getDieArea]
if {[$die xMin] != 0 || [$die yMin] != 0} {
  error "handoff_lef.tcl: the die does not start at the origin"
}
set outline {}
foreach point [[$block getDieAreaPolygon] getPoints] {
  lappend outline {*}[microns {*}$point]
}
if {[llength $outline] <= 8} {
  set outline $die_outline
}

# obstructions from M1 up to the highest layer with a pin or supply wire
set top_level 0
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set top_level [expr {max($top_level, [[$box getTechLayer] getRoutingLevel])}]
    }
  }
}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} {
        set top_level [expr {max($top_level, [[$box getTechLayer] getRoutingLevel])}]
      }
    }
  }
}
set obstructed {}
foreach layer [[ord::get_db_tech] getLayers] {
  set level [$layer getRoutingLevel]
  if {$level >= 1 && $level <= $top_level} {
    lappend obstructed [$layer getName]
  }
}

# clock ports are marked for the top's tree
read_constraints $sdc_file
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}

set name [$block getName]
set lef [list "VERSION 5.8 ;" {BUSBITCHARS "[]" ;} {DIVIDERCHAR "/" ;} "" \
  "MACRO $name" "  CLASS BLOCK ;" "  ORIGIN 0 0 ;" "  FOREIGN $name 0 0 ;" \
  "  SIZE [microns [$die xMax]] BY [microns [$die yMax]] ;" "  SYMMETRY X Y ;"]

# signal pins as placed, supplies as the grid's straps on M8 and M9
set ports [dict create]
foreach bterm [$block getBTerms] {
  dict set ports [$bterm getName] $bterm
}
foreach pin [lsort -dictionary [dict keys $ports]] {
  set bterm [dict get $ports $pin]
  set use [$bterm getSigType]
  if {$pin in $clock_ports} {
    set use CLOCK
  } elseif {$use ni {POWER GROUND}} {
    set use SIGNAL
  }
  set shapes [dict create]
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      dict lappend shapes [[$box getTechLayer] getName] \
        [microns [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  if {[dict size $shapes] == 0} {
    error "handoff_lef.tcl: port $pin has no pin shape"
  }
  lappend lef "  PIN $pin" "    DIRECTION [$bterm getIoType] ;" "    USE $use ;" "    PORT"
  dict for {layer rects} $shapes {
    lappend lef "      LAYER $layer ;"
    foreach rect $rects {
      lappend lef "        RECT $rect ;"
    }
  }
  lappend lef "    END" "  END $pin"
}

# OVERLAP carries the L for the top's placement checks, and the metals
# keep the top's wires off the whole block
lappend lef "  OBS"
foreach layer [concat OVERLAP $obstructed] {
  lappend lef "    LAYER $layer ;" "      POLYGON $outline ;"
}
lappend lef "  END" "END $name" "" "END LIBRARY"

# written whole at the end, so that a failed run leaves no partial view
set channel [open $::env(HANDOFF_LEF) w]
puts $channel [join $lef \n]
close $channel
puts "handoff_lef: $name, [dict size $ports] pins, outline $outline, obstructions on OVERLAP $obstructed"
