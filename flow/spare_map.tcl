# spare-cell map of the finished layout: cells by type and leg, each
# cluster's place, and the distance from every other cell to its nearest
# cluster
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set clusters [dict create]
set counts [dict create]
set area 0.0
set spare_count 0
set logic_area 0.0
set others {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER}} {
    continue
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  set cell_area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {![regexp {^(spare_([bc])[0-9]+)_} [$inst getName] -> cluster kind]} {
    lappend others $x $y
    set logic_area [expr {$logic_area + $cell_area}]
    continue
  }
  set area [expr {$area + $cell_area}]
  if {![string match *_tie* [$inst getName]]} {
    incr spare_count
  }
  set leg [expr {$y < $notch_y ? "south" : "west"}]
  dict incr counts [list $leg [$master getName]]
  dict lappend clusters $cluster [list $x $y $kind]
}

set centres {}
set by_leg [dict create]
dict for {cluster members} $clusters {
  set sum_x 0.0
  set sum_y 0.0
  foreach member $members {
    lassign $member x y kind
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set x [expr {$sum_x / [llength $members]}]
  set y [expr {$sum_y / [llength $members]}]
  lappend centres [list $cluster $x $y $kind [expr {$y < $notch_y ? "south" : "west"}]]
  dict incr by_leg [list [expr {$y < $notch_y ? "south" : "west"}] $kind]
}
if {[llength $centres] == 0} {
  error "spare_map.tcl: the layout holds no spare cells"
}

# nearest cluster to every other cell
set distances {}
foreach {x y} $others {
  set best 1e30
  foreach centre $centres {
    lassign $centre name centre_x centre_y
    set distance [expr {hypot($x - $centre_x, $y - $centre_y)}]
    if {$distance < $best} {
      set best $distance
    }
  }
  lappend distances $best
}
set distances [lsort -real $distances]
set count [llength $distances]
set worst [lindex $distances end]
set p99 [lindex $distances [expr {int(0.99 * ($count - 1))}]]
set beyond 0
foreach distance $distances {
  if {$distance > 20.0} {
    incr beyond
  }
}

set out [open $design_dir/reports/spare_map.txt w]
puts $out [format "clusters %d (base %d, control %d)" [llength $centres] \
  [llength [lsearch -all -index 3 $centres b]] [llength [lsearch -all -index 3 $centres c]]]
puts $out [format "spare area %.1f um2, %.2f%% of the other cells' %.1f um2" $area [expr {100.0 * $area / $logic_area}] $logic_area]
puts $out [format "spare cells %d without their ties, %.2f%% of the other %d cells" $spare_count \
  [expr {100.0 * $spare_count / [llength $others] * 2}] [expr {[llength $others] / 2}]]
puts $out [format "nearest cluster over %d cells: worst %.1f um, 99%% within %.1f um, %d beyond 20 um" $count $worst $p99 $beyond]
puts $out ""
puts $out [format "%-6s %-24s %6s" leg cell count]
foreach key [lsort [dict keys $counts]] {
  lassign $key leg master
  puts $out [format "%-6s %-24s %6d" $leg $master [dict get $counts $key]]
}
puts $out ""
puts $out [format "%-6s %-8s %6s" leg cluster count]
foreach key [lsort [dict keys $by_leg]] {
  lassign $key leg kind
  puts $out [format "%-6s %-8s %6d" $leg [expr {$kind eq "b" ? "base" : "control"}] [dict get $by_leg $key]]
}
puts $out ""
puts $out [format "%-12s %8s %8s %-8s %s" cluster x_um y_um kind leg]
foreach centre [lsort -index 0 $centres] {
  lassign $centre name x y kind leg
  puts $out [format "%-12s %8.1f %8.1f %-8s %s" $name $x $y [expr {$kind eq "b" ? "base" : "control"}] $leg]
}
close $out
puts [format "spare_map: %d clusters, %.2f%% of the cell area, nearest cluster within %.1f um of every cell" \
  [llength $centres] [expr {100.0 * $area / $logic_area}] $worst]
