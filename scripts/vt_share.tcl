# tclsh scripts/vt_share.tcl KIT NETLIST LIMIT_PERCENT
# NETLIST is a Verilog netlist or a DEF
set check vt_share
proc fail {message} {
  puts "$::check: FAIL $message"
  exit 1
}
if {[llength $argv] != 3} {
  fail "usage: vt_share.tcl KIT NETLIST LIMIT_PERCENT"
}
lassign $argv kit_file netlist limit
foreach path [list $kit_file $netlist] {
  if {![file readable $path]} {
    fail "no file $path"
  }
}
source $kit_file

# class of every cell and macro in the layout views
foreach lef [concat $kit(cell_lefs) $kit(macro_lefs)] {
  set channel [open $lef r]
  set macro ""
  while {[gets $channel line] >= 0} {
    if {[regexp {^\s*MACRO\s+(\S+)} $line -> macro]} {
      continue
    }
    if {$macro ne "" && [regexp {^\s*CLASS\s+([A-Z ]+?)\s*;} $line -> kind]} {
      set class($macro) $kind
      set macro ""
    }
  }
  close $channel
}
if {[array size class] < 500} {
  fail "only [array size class] cells read from the layout views"
}

# instances by master
set channel [open $netlist r]
set text [read $channel]
close $channel
set masters {}
if {[regexp {^\s*VERSION|\nDESIGN\s} $text]} {
  set start [string first "\nCOMPONENTS " $text]
  set end [string first "\nEND COMPONENTS" $text]
  if {$start < 0 || $end < 0} {
    fail "$netlist has no COMPONENTS section"
  }
  foreach {match master} [regexp -all -inline {\n\s*-\s+\S+\s+(\S+)} [string range $text $start $end]] {
    lappend masters $master
  }
} else {
  foreach {match master} [regexp -all -line -inline {^\s*([A-Za-z_][A-Za-z0-9_]*)\s+\S+\s*\(} $text] {
    if {$master ni {module input output inout wire assign}} {
      lappend masters $master
    }
  }
}
if {[llength $masters] == 0} {
  fail "no instance read from $netlist"
}

set counts [dict create L 0 R 0 SL 0]
set left_out [dict create]
set unknown {}
foreach master $masters {
  if {![info exists class($master)]} {
    lappend unknown $master
    continue
  }
  set kind $class($master)
  if {$kind ni {CORE {CORE TIEHIGH} {CORE TIELOW}}} {
    dict incr left_out $kind
    continue
  }
  if {![regexp {_ASAP7_75t_(L|R|SL)$} $master -> flavour]} {
    lappend unknown $master
    continue
  }
  dict incr counts $flavour
}
if {[llength $unknown] > 0} {
  fail "[llength $unknown] instances of cells without a layout view, such as [lindex $unknown 0]"
}

set cells [expr {[dict get $counts L] + [dict get $counts R] + [dict get $counts SL]}]
if {$cells == 0} {
  fail "no standard-cell instance in $netlist"
}
set share [expr {100.0 * [dict get $counts SL] / $cells}]
puts [format "%s: %s: %d standard cells (LVT %d, RVT %d, SLVT %d), left out: %s" $check \
  [file tail $netlist] $cells [dict get $counts L] [dict get $counts R] [dict get $counts SL] \
  [expr {[dict size $left_out] ? $left_out : "none"}]]
set figure [format "SLVT %.2f%% of %d standard cells without fill and taps (limit %s%%)" $share $cells $limit]
if {$share > $limit} {
  fail $figure
}
puts "$check: PASS $figure"
