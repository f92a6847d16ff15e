# openroad -exit scripts/wire_lengths.tcl, with KIT, CORR_DEF and CORR_OUT set
foreach name {KIT CORR_DEF CORR_OUT} {
  if {![info exists ::env($name)]} {
    puts "wire_lengths: FAIL $name is not set"
    exit 1
  }
}
source $::env(KIT)
if {![file exists $::env(CORR_DEF)]} {
  puts "wire_lengths: FAIL no layout $::env(CORR_DEF)"
  exit 1
}
read_lef $kit(tech_lef)
foreach lef [concat $kit(cell_lefs) $kit(macro_lefs)] {
  read_lef $lef
}
read_def $::env(CORR_DEF)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set routing_layers {}
set cut_layers {}
foreach layer [[ord::get_db_tech] getLayers] {
  switch [$layer getType] {
    ROUTING { lappend routing_layers [$layer getName] }
    CUT { lappend cut_layers [$layer getName] }
  }
}

# cut layer and cut count of each via, by name
proc via_cuts {via} {
  global via_cache
  set name [$via getName]
  if {![info exists via_cache($name)]} {
    set cut ""
    set count 0
    foreach box [$via getBoxes] {
      set layer [$box getTechLayer]
      if {$layer ne "NULL" && [$layer getType] eq "CUT"} {
        set cut [$layer getName]
        incr count
      }
    }
    set via_cache($name) [list $cut $count [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
  }
  return $via_cache($name)
}

set out [open $::env(CORR_OUT) w]
puts $out [join [concat net kind pins rule $routing_layers $cut_layers] \t]
set written 0
set junctions 0
set decoder [odb::dbWireDecoder]
foreach net [$block getNets] {
  set kind [$net getSigType]
  if {$kind ne "SIGNAL" && $kind ne "CLOCK"} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  foreach layer $routing_layers {
    set length($layer) 0
  }
  foreach layer $cut_layers {
    set vias($layer) 0.0
  }
  array unset points
  set layer ""
  set last {}
  $decoder begin $wire
  while {1} {
    set op [$decoder next]
    if {$op == $odb::dbWireDecoder_END_DECODE} {
      break
    }
    if {$op == $odb::dbWireDecoder_PATH || $op == $odb::dbWireDecoder_SHORT || $op == $odb::dbWireDecoder_VWIRE} {
      set layer [[$decoder getLayer] getName]
      set last {}
    } elseif {$op == $odb::dbWireDecoder_JUNCTION} {
      set layer [[$decoder getLayer] getName]
      set last $points([$decoder getJunctionValue])
      incr junctions
    } elseif {$op == $odb::dbWireDecoder_POINT || $op == $odb::dbWireDecoder_POINT_EXT} {
      if {$op == $odb::dbWireDecoder_POINT} {
        set point [$decoder getPoint]
      } else {
        set point [lrange [$decoder getPoint_ext] 0 1]
      }
      if {[llength $last] == 2} {
        incr length($layer) [expr {abs([lindex $point 0] - [lindex $last 0]) + abs([lindex $point 1] - [lindex $last 1])}]
      }
      set points([$decoder getJunctionId]) $point
      set last $point
    } elseif {$op == $odb::dbWireDecoder_VIA || $op == $odb::dbWireDecoder_TECH_VIA} {
      if {$op == $odb::dbWireDecoder_VIA} {
        set via [$decoder getVia]
      } else {
        set via [$decoder getTechVia]
      }
      lassign [via_cuts $via] cut count bottom top
      if {$count > 0} {
        set vias($cut) [expr {$vias($cut) + 1.0 / $count}]
      }
      set layer [expr {$layer eq $bottom ? $top : $bottom}]
      set points([$decoder getJunctionId]) $last
    }
  }
  set rule [expr {[$net getNonDefaultRule] eq "NULL" ? "-" : [[$net getNonDefaultRule] getName]}]
  set pins [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
  set row [list [$net getName] [string tolower $kind] $pins $rule]
  foreach layer $routing_layers {
    lappend row [format %.3f [expr {double($length($layer)) / $dbu}]]
  }
  foreach layer $cut_layers {
    lappend row [format %.3f $vias($layer)]
  }
  puts $out [join $row \t]
  incr written
}
close $out
puts "wire_lengths: $written nets, $junctions junctions, written to $::env(CORR_OUT)"
if {$written == 0} {
  puts "wire_lengths: FAIL no routed net in $::env(CORR_DEF)"
  exit 1
}
