# tclsh scripts/cell_area.tcl KIT DEF [LIMIT_UM2 [SPARE_MIN_PCT SPARE_MAX_PCT]]
# standard-cell area of a layout with fill, taps and spare cells apart, and
# the spares' share of the other cells by count (without their ties) and by
# area (with them), against the bars if given
set check cell_area
proc fail {message} {
  puts "$::check: FAIL $message"
  exit 1
}
if {[llength $argv] ni {2 3 5}} {
  fail "usage: cell_area.tcl KIT DEF \[LIMIT_UM2 \[SPARE_MIN_PCT SPARE_MAX_PCT\]\]"
}
lassign $argv kit_file def_file limit spare_min spare_max
foreach path [list $kit_file $def_file] {
  if {![file readable $path]} {
    fail "no file $path"
  }
}
source $kit_file

# size and class of every cell in the layout views
foreach lef [concat $kit(cell_lefs) $kit(macro_lefs)] {
  set channel [open $lef r]
  set macro ""
  while {[gets $channel line] >= 0} {
    if {[regexp {^\s*MACRO\s+(\S+)} $line -> macro]} {
      continue
    }
    if {$macro eq ""} {
      continue
    }
    if {[regexp {^\s*CLASS\s+([A-Z ]+?)\s*;} $line -> kind]} {
      set class($macro) $kind
    }
    if {[regexp {^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;} $line -> width height]} {
      set area($macro) [expr {$width * $height}]
    }
    if {[regexp "^\\s*END\\s+$macro\\s*\$" $line]} {
      set macro ""
    }
  }
  close $channel
}
if {[array size area] < 500} {
  fail "only [array size area] cell sizes read from the layout views"
}

set channel [open $def_file r]
set text [read $channel]
close $channel
set start [string first "\nCOMPONENTS " $text]
set end [string first "\nEND COMPONENTS" $text]
if {$start < 0 || $end < 0} {
  fail "$def_file has no COMPONENTS section"
}
foreach group {logic spare tie fill tap} {
  set count($group) 0
  set sum($group) 0.0
}
foreach {match name master} [regexp -all -inline {\n\s*-\s+(\S+)\s+(\S+)} [string range $text $start $end]] {
  if {![info exists area($master)]} {
    fail "no size for $master of $name"
  }
  switch -glob -- $class($master) {
    BLOCK* {continue}
    "CORE WELLTAP" {set group tap}
    "CORE SPACER" {set group fill}
    default {
      set group logic
      if {[string match spare_*_tie* $name]} {
        set group tie
      } elseif {[string match spare_* $name]} {
        set group spare
      }
    }
  }
  incr count($group)
  set sum($group) [expr {$sum($group) + $area($master)}]
}
if {$count(logic) == 0} {
  fail "no standard cell in $def_file"
}
foreach group {logic spare tie fill tap} {
  puts [format "%s: %-6s %7d cells %10.1f um2" $check $group $count($group) $sum($group)]
}
set spare_count_pct [expr {100.0 * $count(spare) / $count(logic)}]
set spare_area_pct [expr {100.0 * ($sum(spare) + $sum(tie)) / $sum(logic)}]
set spare_figure [format "spares %.2f%% of the other cells by count and %.2f%% by area with their ties" \
  $spare_count_pct $spare_area_pct]
puts "$check: $spare_figure"
set figure [format "%.1f um2 in %d cells, fill, taps, spares and their ties left out" $sum(logic) $count(logic)]
if {$limit eq ""} {
  puts "$check: REPORT $figure"
  exit 0
}
if {$sum(logic) > $limit} {
  fail "$figure, over $limit um2"
}
if {$spare_min ne ""} {
  foreach share [list $spare_count_pct $spare_area_pct] {
    if {$share < $spare_min || $share > $spare_max} {
      fail "$spare_figure, outside $spare_min% to $spare_max%"
    }
  }
  puts "$check: PASS $figure, limit $limit um2; $spare_figure, within $spare_min% to $spare_max%"
} else {
  puts "$check: PASS $figure, limit $limit um2"
}
