# openroad -exit scripts/congestion_map.tcl, with KIT, BLOCK_DIR, MAP_DEF
# (the clock-tree stage's DEF) and MAP_OUT (folder)
set check congestion_map
proc fail {message} {
  puts "$::check: FAIL $message"
  exit 1
}
foreach name {KIT BLOCK_DIR MAP_DEF MAP_OUT} {
  if {![info exists ::env($name)]} {
    fail "$name is not set"
  }
}
if {![file readable $::env(MAP_DEF)]} {
  fail "no layout $::env(MAP_DEF)"
}
source $::env(KIT)
source [file join $::env(BLOCK_DIR) setup.tcl]
read_lef $kit(tech_lef)
foreach lef [concat $kit(cell_lefs) $kit(macro_lefs)] {
  read_lef $lef
}
foreach lib [concat $kit(libs,SS) $kit(macro_libs)] {
  read_liberty $lib
}
read_def $::env(MAP_DEF)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set out_dir $::env(MAP_OUT)
file mkdir $out_dir

# The layout tool's router removes the overflow of its first routes inside
# the call and writes no map of it. OpenROAD's router, on the same layers
# and capacities, stops after its first routes here and reports every
# overflowed gcell edge.
set_routing_layers -signal [join $kit(signal_layers) -] -clock [join $kit(clock_layers) -]
global_route -allow_congestion -congestion_iterations 0 -congestion_report_file $out_dir/first_routes.rpt

# replay cone: the tree registers of the insertion engine and their fan-in
# up to registers and macros
set replay_registers [get_cells -quiet u_insert.stage2_*]
if {[llength $replay_registers] == 0} {
  fail "no replay register found"
}
set cone {}
foreach cell [get_fanin -to [get_pins -of_objects $replay_registers -filter "direction == input"] -flat -only_cells] {
  lappend cone [get_full_name $cell]
}
foreach cell $replay_registers {
  lappend cone [get_full_name $cell]
}
set cone [lsort -unique $cone]

# zones: the replay cone's box, the pin edges of the macros, the notch corner
proc um {value} {
  expr {$value / double($::dbu)}
}
set x0 1e9
set y0 1e9
set x1 -1e9
set y1 -1e9
set out [open $out_dir/outline.tsv w]
foreach {x y} $die_outline {
  puts $out [format "%.3f\t%.3f" $x $y]
}
close $out
set out [open $out_dir/cells.tsv w]
puts $out "kind\tname\tx0\ty0\tx1\ty1"
foreach name $cone {
  set inst [$block findInst $name]
  if {$inst eq "NULL" || [[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  puts $out [format "cone\t%s\t%.3f\t%.3f\t%.3f\t%.3f" $name [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}
set pin_edges {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  puts $out [format "macro\t%s\t%.3f\t%.3f\t%.3f\t%.3f" [$inst getName] [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
  lassign [[$inst findITerm clk] getAvgXY] found pin_x pin_y
  # the keep-out on the pin edge and the pins' own 1 um inside the outline
  if {$pin_x < ([$box xMin] + [$box xMax]) / 2} {
    lappend pin_edges [list [expr {[um [$box xMin]] - $halo_pin}] [um [$box yMin]] [expr {[um [$box xMin]] + 1.0}] [um [$box yMax]]]
  } else {
    lappend pin_edges [list [expr {[um [$box xMax]] - 1.0}] [um [$box yMin]] [expr {[um [$box xMax]] + $halo_pin}] [um [$box yMax]]]
  }
}
close $out

# cone box from the cells' 10% to 90% points, so that a few far cells do
# not stretch it over the die
set xs {}
set ys {}
set channel [open $out_dir/cells.tsv r]
gets $channel
while {[gets $channel line] >= 0} {
  lassign [split $line \t] kind name cx0 cy0 cx1 cy1
  if {$kind eq "cone"} {
    lappend xs [expr {($cx0 + $cx1) / 2}]
    lappend ys [expr {($cy0 + $cy1) / 2}]
  }
}
close $channel
set xs [lsort -real $xs]
set ys [lsort -real $ys]
set count [llength $xs]
set cone_box [list [lindex $xs [expr {$count / 10}]] [lindex $ys [expr {$count / 10}]] \
  [lindex $xs [expr {$count * 9 / 10}]] [lindex $ys [expr {$count * 9 / 10}]]]
set notch_box [list [expr {$notch_x - 20}] [expr {$notch_y - 20}] [expr {$notch_x + 5}] [expr {$notch_y + 5}]]

proc inside {x y box} {
  lassign $box bx0 by0 bx1 by1
  expr {$x >= $bx0 && $x <= $bx1 && $y >= $by0 && $y <= $by1}
}

# overflowed gcells by zone
if {![file readable $out_dir/first_routes.rpt]} {
  fail "the router wrote no congestion report"
}
set zones [dict create "macro pin edges" {0 0} "replay cone" {0 0} "notch corner" {0 0} elsewhere {0 0}]
set out [open $out_dir/overflow.tsv w]
puts $out "zone\tdirection\toverflow\tx0\ty0\tx1\ty1"
set channel [open $out_dir/first_routes.rpt r]
set gcells 0
set entries 0
while {[gets $channel line] >= 0} {
  if {[regexp {^violation type: (\w+) congestion} $line -> direction]} {
    incr entries
    continue
  }
  regexp {overflow:(\d+)} $line -> overflow
  if {![regexp {bbox = \(([0-9.]+), ([0-9.]+)\) - \(([0-9.]+), ([0-9.]+)\)} $line -> gx0 gy0 gx1 gy1]} {
    continue
  }
  incr gcells
  set x [expr {($gx0 + $gx1) / 2}]
  set y [expr {($gy0 + $gy1) / 2}]
  set zone elsewhere
  foreach edge $pin_edges {
    if {[inside $x $y $edge]} {
      set zone "macro pin edges"
    }
  }
  if {$zone eq "elsewhere" && [inside $x $y $cone_box]} {
    set zone "replay cone"
  }
  if {$zone eq "elsewhere" && [inside $x $y $notch_box]} {
    set zone "notch corner"
  }
  lassign [dict get $zones $zone] edges tracks
  dict set zones $zone [list [incr edges] [incr tracks $overflow]]
  puts $out [format "%s\t%s\t%d\t%s\t%s\t%s\t%s" $zone $direction $overflow $gx0 $gy0 $gx1 $gy1]
}
close $channel
puts $out [format "zone\treplay cone box\t0\t%.3f\t%.3f\t%.3f\t%.3f" {*}$cone_box]
puts $out [format "zone\tnotch corner\t0\t%.3f\t%.3f\t%.3f\t%.3f" {*}$notch_box]
close $out
if {$gcells != $entries} {
  fail "$entries entries in the congestion report, $gcells read"
}
puts [format "$check: replay cone box %.1f %.1f %.1f %.1f um, %d cells" {*}$cone_box [llength $cone]]
dict for {zone figures} $zones {
  puts [format "$check: %-16s %4d gcells, %5d tracks over" $zone {*}$figures]
}
puts "$check: REPORT $gcells overflowed gcells in $out_dir/overflow.tsv"
