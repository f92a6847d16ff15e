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

# the first pin on a chain's last net that leads to scan_out[i]
proc scan_out_load {net index} {
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
      continue
    }
    set output [[$inst findITerm Y] getNet]
    if {$output ne "NULL" && [lsearch -index 0 [scan_successor $output $index] port] >= 0} {
      return $iterm
    }
  }
  return "NULL"
}

# buffers and inverters left driving nothing, removed back to their source
proc remove_dead_buffers {block} {
  set removed 0
  set changed 1
  while {$changed} {
    set changed 0
    foreach inst [$block getInsts] {
      if {![regexp {^(BUF|INV)} [[$inst getMaster] getName]] || [$inst isDoNotTouch] || [string match spare_* [$inst getName]]} {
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
set hops_before 0
set hops_after 0
foreach index [dict get $scan_chain_plan clk] {
  lassign [trace_scan_chain $block $index] flops
  set head_net [[[$block findInst [lindex $flops 0]] findITerm SI] getNet]
  set tail_net [[[$block findInst [lindex $flops end]] findITerm QN] getNet]
  set tail [scan_out_load $tail_net $index]
  if {$tail eq "NULL"} {
    error "scan_reorder.tcl: chain $index has no path from its last flip-flop to scan_out"
  }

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

  # inside a leaf, nearest neighbour from the last flip-flop placed
  set ordered {}
  set at [inst_centre [$block findInst [lindex $flops 0]]]
  foreach entry [lsort -integer -index 0 [lsort -real -index 1 $entries]] {
    set left [dict get $leaves [lindex $entry 2]]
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
    }
    set previous $leaf
  }
  $tail disconnect
  $tail connect $net
}
set removed [remove_dead_buffers $block]
puts "scan_reorder: $hops_before shift hops between clock leaves before, $hops_after after, $removed chain buffers left unused and removed"
