# the abstract and the timing models as a top reads them
foreach name {HANDOFF_DIR HANDOFF_NAME HANDOFF_CORNERS HANDOFF_MODES} {
  if {![info exists ::env($name)]} {
    puts "check_handoff: FAIL $name is not set"
    exit 1
  }
}
set flow_dir [file normalize [file join [file dirname [info script]] .. flow]]
source [file join $flow_dir setup.tcl]
set view_dir $::env(HANDOFF_DIR)
set view_name $::env(HANDOFF_NAME)
set model_corners $::env(HANDOFF_CORNERS)
set model_modes $::env(HANDOFF_MODES)

# tka_SS.lib in the functional mode, tka_shift_SS.lib in another
proc model_library {mode corner} {
  global view_name
  expr {$mode eq "func" ? "${view_name}_$corner" : "${view_name}_${mode}_$corner"}
}

set failures 0
proc fail {message} {
  global failures
  incr failures
  puts "check_handoff: FAIL $message"
}

# every view present and not empty
set views [list $view_name.gds $view_name.lef $view_name.v]
foreach corner $model_corners {
  lappend views ${view_name}_$corner.spef
}
foreach mode $model_modes {
  lappend views ${view_name}_$mode.sdc
  foreach corner $model_corners {
    lappend views [model_library $mode $corner].lib
  }
}
foreach view $views {
  set path [file join $view_dir $view]
  if {![file exists $path] || [file size $path] == 0} {
    fail "$view is missing or empty"
  }
}

# Run a reader and return its warnings and errors. A reader that stops
# counts as one error.
proc read_view {args} {
  utl::teeStringBegin
  set failed [catch {{*}$args} message]
  set text [utl::teeStringEnd]
  set problems [regexp -all -inline -line {^\[(?:WARNING|ERROR) .*$} $text]
  if {$failed} {
    lappend problems $message
  }
  return $problems
}

# a polygon's edges as {x1 y1 x2 y2}, the last closing it
proc polygon_edges {points} {
  set corners {}
  foreach {x y} $points {
    lappend corners [list $x $y]
  }
  set edges {}
  foreach from $corners to [concat [lrange $corners 1 end] [lrange $corners 0 0]] {
    lappend edges [concat $from $to]
  }
  return $edges
}

# even-odd test on the upright edges of a rectilinear polygon
proc inside_polygon {x y points} {
  set crossings 0
  foreach edge [polygon_edges $points] {
    lassign $edge x1 y1 x2 y2
    if {$x1 == $x2 && $x1 > $x && ($y1 > $y) != ($y2 > $y)} {
      incr crossings
    }
  }
  expr {$crossings % 2}
}

# Rectangles against a rectilinear polygon, cell by cell of the grid that
# their edges draw: {cells covered outside the polygon, cells of the
# polygon left uncovered}.
proc compare_region {rects points} {
  set xs {}
  set ys {}
  foreach {x y} $points {
    lappend xs $x
    lappend ys $y
  }
  foreach rect $rects {
    lappend xs [lindex $rect 0] [lindex $rect 2]
    lappend ys [lindex $rect 1] [lindex $rect 3]
  }
  set xs [lsort -real -unique $xs]
  set ys [lsort -real -unique $ys]
  set outside 0
  set inside 0
  for {set i 1} {$i < [llength $xs]} {incr i} {
    set x [expr {([lindex $xs $i-1] + [lindex $xs $i]) / 2.0}]
    for {set j 1} {$j < [llength $ys]} {incr j} {
      set y [expr {([lindex $ys $j-1] + [lindex $ys $j]) / 2.0}]
      set covered 0
      foreach rect $rects {
        lassign $rect x0 y0 x1 y1
        if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
          set covered 1
          break
        }
      }
      set in [inside_polygon $x $y $points]
      if {$covered && !$in} {
        incr outside
      } elseif {$in && !$covered} {
        incr inside
      }
    }
  }
  list $outside $inside
}

# The kit's technology has no OVERLAP layer, which the abstract's outline
# is drawn on, so the read-back adds one as a top's technology would.
set channel [file tempfile overlap_lef]
puts $channel "VERSION 5.8 ;\nLAYER OVERLAP\n  TYPE OVERLAP ;\nEND OVERLAP\nEND LIBRARY"
close $channel
read_lef -tech $overlap_lef
file delete $overlap_lef

# abstract
set lef [file join $view_dir $view_name.lef]
set lef_pins {}
set lef_clocks {}
set master NULL
if {[file exists $lef]} {
  foreach problem [read_view read_lef $lef] {
    fail "$view_name.lef: $problem"
  }
  set master [[ord::get_db] findMaster $top]
}
if {$master eq "NULL"} {
  fail "$view_name.lef holds no block $top"
} else {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set outline [lmap value $die_outline {expr {round($value * $dbu)}}]
  set xs [lsort -integer [lmap {x y} $outline {set x}]]
  set ys [lsort -integer [lmap {x y} $outline {set y}]]
  set west [lindex $xs 0]
  set east [lindex $xs end]
  set south [lindex $ys 0]
  set north [lindex $ys end]
  if {[$master getWidth] != $east - $west || [$master getHeight] != $north - $south} {
    fail "$view_name.lef gives a size of [$master getWidth] by [$master getHeight], not the die's"
  }

  set obstructions [dict create]
  foreach box [$master getObstructions] {
    dict lappend obstructions [[$box getTechLayer] getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  set overlap [expr {[dict exists $obstructions OVERLAP] ? [dict get $obstructions OVERLAP] : {}}]
  set box_outline [list $west $south $east $south $east $north $west $north]
  if {[llength $overlap] == 0} {
    fail "$view_name.lef has no outline on OVERLAP"
  } elseif {[lindex [compare_region $overlap $box_outline] 1] == 0} {
    fail "$view_name.lef has an outline that is a plain rectangle"
  }
  foreach layer [concat OVERLAP $signal_layers $kit(supply_layers)] {
    set rects [expr {[dict exists $obstructions $layer] ? [dict get $obstructions $layer] : {}}]
    lassign [compare_region $rects $outline] beyond short
    if {$beyond > 0 || $short > 0} {
      fail "$view_name.lef obstructs $layer over other than the die outline"
    }
  }

  # Signal pins sit on the west or south edge of the L, on a signal layer,
  # and touch no other edge. Supplies are straps on the supply layers
  # within the L.
  set supplies [dict create]
  foreach mterm [$master getMTerms] {
    set pin [$mterm getName]
    set type [$mterm getSigType]
    set shapes {}
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    if {[llength $shapes] == 0} {
      fail "pin $pin has no shape"
    }
    if {$type in {POWER GROUND}} {
      dict set supplies $type $pin
      foreach shape $shapes {
        set rect [lrange $shape 1 end]
        if {[lindex $shape 0] ni $kit(supply_layers)} {
          fail "supply pin $pin has a shape on [lindex $shape 0]"
        }
        if {[lindex [compare_region [list $rect] $outline] 0] > 0} {
          fail "supply pin $pin reaches outside the die outline"
        }
      }
      continue
    }
    lappend lef_pins $pin
    if {$type eq "CLOCK"} {
      lappend lef_clocks $pin
    }
    foreach shape $shapes {
      lassign $shape layer x0 y0 x1 y1
      if {$layer ni $signal_layers} {
        fail "pin $pin is on $layer, not a signal layer"
      }
      set edges {}
      foreach edge [polygon_edges $outline] {
        lassign $edge ax ay bx by
        if {$ax == $bx && ($x0 == $ax || $x1 == $ax) && $y0 < max($ay, $by) && $y1 > min($ay, $by)} {
          lappend edges [expr {$ax == $west ? "west" : ($ax == $east ? "east" : "notch")}]
        } elseif {$ay == $by && ($y0 == $ay || $y1 == $ay) && $x0 < max($ax, $bx) && $x1 > min($ax, $bx)} {
          lappend edges [expr {$ay == $south ? "south" : ($ay == $north ? "north" : "notch")}]
        }
      }
      set edges [lsort -unique $edges]
      set bad [lsearch -all -inline -not -regexp $edges {^(west|south)$}]
      if {[llength $bad] > 0} {
        fail "pin $pin sits on the [join $bad { and }] edge"
      } elseif {[llength $edges] == 0} {
        fail "pin $pin is on no edge of the die"
      } elseif {[lindex [compare_region [list [list $x0 $y0 $x1 $y1]] $outline] 0] > 0} {
        fail "pin $pin reaches outside the die outline"
      }
    }
  }
  foreach type {POWER GROUND} {
    if {![dict exists $supplies $type]} {
      fail "$view_name.lef has no [string tolower $type] pin"
    }
  }
  puts "check_handoff: $view_name.lef read, outline [join $die_outline { }], [llength $lef_pins] signal pins, supplies [dict values $supplies]"
}

# timing models, one a mode and corner, slow to fast within a mode
foreach mode $model_modes {
  set slowest_arcs {}
  foreach corner $model_corners {
    set library [model_library $mode $corner]
    set path [file join $view_dir $library.lib]
    if {![file exists $path]} {
      continue
    }
    # Pins without timing are tied or unused ports, and the same cell in the
    # next library is expected.
    set problems [lsearch -all -inline -not -regexp [read_view read_liberty $path] {STA-971[69]}]
    if {[llength $problems] > 0} {
      fail "$library.lib is unreadable: [lindex $problems 0]"
      continue
    }
    set cell [lindex [get_lib_cells -quiet $library/$top] 0]
    if {$cell eq ""} {
      fail "$library.lib holds no cell $top in a library $library"
      continue
    }
    set lib_pins {}
    set lib_clocks {}
    foreach pin [get_lib_pins $library/$top/*] {
      lappend lib_pins [get_name $pin]
      if {[get_property $pin is_clock]} {
        lappend lib_clocks [get_name $pin]
      }
    }
    set missing {}
    foreach pin $lef_pins {
      if {$pin ni $lib_pins} {
        lappend missing $pin
      }
    }
    set extra {}
    foreach pin $lib_pins {
      if {$pin ni $lef_pins} {
        lappend extra $pin
      }
    }
    if {[llength $missing] > 0 || [llength $extra] > 0} {
      fail "$library.lib lacks [llength $missing] pins of the abstract and has [llength $extra] others ([join [lrange [concat $missing $extra] 0 4] {, }])"
    }
    if {[llength $lib_clocks] == 0 || [lsort $lib_clocks] ne [lsort $lef_clocks]} {
      fail "$library.lib has clock pins {$lib_clocks}, the abstract {$lef_clocks}"
    }
    set roles [dict create setup 0 hold 0 {Reg Clk to Q} 0]
    foreach arcs [$cell timing_arc_sets] {
      dict incr roles [$arcs role]
    }
    foreach role {setup hold {Reg Clk to Q}} {
      if {[dict get $roles $role] == 0} {
        fail "$library.lib has no $role arc"
      }
    }

    # The slowest delay of the model places it among the corners, which a
    # model written with several corners loaded fails.
    set channel [open $path r]
    set text [read $channel]
    close $channel
    set slowest 0.0
    foreach {match table} [regexp -all -inline {cell_(?:rise|fall)\([^)]*\)\s*\{\s*values\(([^;]*)\)} $text] {
      foreach value [regexp -all -inline {[-0-9.eE+]+} $table] {
        set slowest [expr {max($slowest, $value)}]
      }
    }
    if {$slowest <= 0.0} {
      fail "$library.lib has no delay table"
    }
    set previous [lindex $slowest_arcs end]
    if {$previous ne "" && $slowest >= [lindex $previous 1]} {
      fail "$library.lib is not faster than [lindex $previous 0].lib (slowest arc $slowest against [lindex $previous 1])"
    }
    lappend slowest_arcs [list $library $slowest]
    puts "check_handoff: $library.lib read, [llength $lib_pins] pins, clocks $lib_clocks, [dict get $roles setup] setup, [dict get $roles hold] hold and [dict get $roles {Reg Clk to Q}] clock-to-output arcs, slowest arc $slowest"
  }
}

if {$failures > 0} {
  puts "check_handoff: FAIL $failures faults in the abstract and models"
  exit 1
}
puts "check_handoff: PASS abstract and [expr {[llength $model_modes] * [llength $model_corners]}] timing models"
