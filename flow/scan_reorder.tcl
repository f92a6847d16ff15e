# Each chain of the core clock is put in order of clock leaf over its own
# flip-flops, once the tree stands and before hold repair. Neighbours on
# different leaves carry the leaves' skew into the shift hop at FF, and
# every such hop took hold buffers. The chains keep their flip-flops, so
# their lengths stay as stitched, and the hclk chain keeps its order.

# the leaf net of a flip-flop's clock pin
proc clock_leaf {inst} {
  [[$inst findITerm CLK] getNet] getName
}

proc inst_centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]
}

# buffers and inverters left driving nothing, removed back to their source
proc remove_dead_buffers {block} {
  set removed 0
  set changed 1
  while {$changed} {
    set changed 0
    foreach inst [$block getInsts] {
      if {![regexp {^(BUF|INV|CKINV)} [[$inst getMaster] getName]] || [$inst isDoNotTouch] || [string match spare_* [$inst getName]]} {
        continue
      }
      set output [$inst findITerm Y]
      set net [$output getNet]
      if {$net ne "NULL" && ([llength [$net getBTerms]] > 0 || [llength [$net getITerms]] > 1)} {
        continue
      }
      if {[[$inst findITerm A] getNet] eq "NULL" || [[[$inst findITerm A] getNet] getSigType] eq "CLOCK"} {
        continue
      }
      if {$net ne "NULL"} {
        odb::dbNet_destroy $net
      }
      odb::dbInst_destroy $inst
      incr removed
      set changed 1
    }
  }
  return $removed
}

set band_height [expr {10 * $row_height * $dbu}]
set arrival_of [dict create]
set hops_before 0
set hops_after 0
set led_leaves 0
set uphill 0
foreach index [dict get $scan_chain_plan clk] {
  lassign [trace_scan_chain $block $index] flops
  set head_net [[[$block findInst [lindex $flops 0]] findITerm SI] getNet]
  # The port buffer of scan_out takes the new last flip-flop directly.
  # Buffers between it and the old last one may also drive logic, so they
  # keep their input, and those left without loads go.
  set port_buffer [$block findInst scan_out_buffer_$index]
  if {$port_buffer eq "NULL"} {
    error "scan_reorder.tcl: chain $index has no buffer scan_out_buffer_$index"
  }
  set tail [$port_buffer findITerm A]

  # leaves in bands of ten rows, walked west to east and back by centroid
  set leaves [dict create]
  set previous ""
  foreach name $flops {
    set inst [$block findInst $name]
    set leaf [clock_leaf $inst]
    if {$previous ne "" && $leaf ne $previous} {
      incr hops_before
    }
    set previous $leaf
    dict lappend leaves $leaf $inst
  }
  set entries {}
  dict for {leaf members} $leaves {
    set sum_x 0.0
    set sum_y 0.0
    foreach inst $members {
      lassign [inst_centre $inst] x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
    set x [expr {$sum_x / [llength $members]}]
    set y [expr {$sum_y / [llength $members]}]
    set band [expr {int($y / $band_height)}]
    lappend entries [list $band [expr {$band % 2 == 0 ? $x : -$x}] $leaf]
  }

  # Within each run of scan_leaf_window leaves along the walk, the latest
  # clock goes first, so that most hops between leaves launch late and
  # capture early and need no hold buffer.
  set walk {}
  foreach entry [lsort -integer -index 0 [lsort -real -index 1 $entries]] {
    set leaf [lindex $entry 2]
    set clock_pin [get_pins -of_objects [sta::db_inst_to_sta [lindex [dict get $leaves $leaf] 0]] -filter "is_register_clock"]
    lappend walk [list $leaf [get_property $clock_pin arrival_max_rise]]
    dict set arrival_of $leaf [get_property $clock_pin arrival_max_rise]
  }
  # Leaves below a led clock gate go first, in the order of the walk, so
  # that no chain ends on an early clock at scan_out.
  set leaf_order {}
  set rest {}
  foreach entry $walk {
    set gate [clock_gate_of [[[lindex [dict get $leaves [lindex $entry 0]] 0] findITerm CLK] getNet]]
    if {$gate ne "NULL" && [lsearch -exact $led_gates [$gate getName]] >= 0} {
      lappend leaf_order [lindex $entry 0]
      incr led_leaves
    } else {
      lappend rest $entry
    }
  }
  set walk $rest
  for {set first 0} {$first < [llength $walk]} {incr first $scan_leaf_window} {
    set window [lrange $walk $first [expr {$first + $scan_leaf_window - 1}]]
    foreach entry [lsort -real -decreasing -index 1 $window] {
      lappend leaf_order [lindex $entry 0]
    }
  }

  # inside a leaf, nearest neighbour from the last flip-flop placed
  set ordered {}
  set at [inst_centre [$block findInst [lindex $flops 0]]]
  foreach leaf $leaf_order {
    set left [dict get $leaves $leaf]
    while {[llength $left] > 0} {
      set best 0
      set best_distance 1e30
      set position 0
      foreach inst $left {
        lassign [inst_centre $inst] x y
        set distance [expr {abs($x - [lindex $at 0]) + abs($y - [lindex $at 1])}]
        if {$distance < $best_distance} {
          set best $position
          set best_distance $distance
        }
        incr position
      }
      set inst [lindex $left $best]
      set left [lreplace $left $best $best]
      lappend ordered $inst
      set at [inst_centre $inst]
    }
  }

  # a synchronizer's first stage never ends a chain
  set moves 0
  while {[string match $synchronizer_first_stage [[lindex $ordered end] getName]] && $moves < [llength $ordered]} {
    set ordered [linsert [lrange $ordered 0 end-1] end-1 [lindex $ordered end]]
    incr moves
  }
  if {[llength $ordered] != [llength $flops]} {
    error "scan_reorder.tcl: chain $index lost flip-flops in its new order"
  }

  # SI from the head net, then each QN to the next SI, and the last QN to scan_out
  set net $head_net
  set previous ""
  foreach inst $ordered {
    set scan_input [$inst findITerm SI]
    $scan_input disconnect
    $scan_input connect $net
    set output [$inst findITerm QN]
    set net [$output getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "[$inst getName]_qn"]
      $output connect $net
    }
    set leaf [clock_leaf $inst]
    if {$previous ne "" && $leaf ne $previous} {
      incr hops_after
      if {[dict get $arrival_of $leaf] > [dict get $arrival_of $previous]} {
        incr uphill
      }
    }
    set previous $leaf
  }
  $tail disconnect
  $tail connect $net
}
set removed [remove_dead_buffers $block]
puts "scan_reorder: $hops_before shift hops between clock leaves before, $hops_after after, $uphill of them to a later clock, $led_leaves led leaves at the chain heads, $removed chain buffers left unused and removed"
