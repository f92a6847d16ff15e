# tclsh tests/cases/handoff_pin_on_notch.tcl IN_LEF OUT_LEF
# An abstract whose first clock pin is moved onto the notch's upright edge,
# which faces the packet buffer.
lassign $argv in_file out_file
set channel [open $in_file r]
set text [read $channel]
close $channel
if {![regexp -line {^\s*POLYGON (.*) ;$} $text -> points]} {
  puts "handoff_pin_on_notch: no outline in $in_file"
  exit 1
}
set xs [lsort -real [lmap {x y} $points {set x}]]
set count [expr {[llength $points] / 2}]
set notch ""
for {set i 0} {$i < $count} {incr i} {
  set j [expr {($i + 1) % $count}]
  lassign [lrange $points [expr {2 * $i}] end] x1 y1
  lassign [lrange $points [expr {2 * $j}] end] x2 y2
  if {$x1 == $x2 && $x1 != [lindex $xs 0] && $x1 != [lindex $xs end]} {
    set notch [list $x1 [expr {($y1 + $y2) / 2.0}]]
  }
}
if {$notch eq ""} {
  puts "handoff_pin_on_notch: the outline has no notch"
  exit 1
}
lassign $notch x y
set rect [format "RECT %g %g %g %g ;" [expr {$x - 0.1}] $y $x [expr {$y + 0.024}]]
if {![regsub {(USE CLOCK ;\n\s*PORT\n\s*LAYER )\S+ ;\n(\s*)RECT [^;]*;} $text "\\1M4 ;\n\\2$rect" text]} {
  puts "handoff_pin_on_notch: no clock pin in $in_file"
  exit 1
}
set channel [open $out_file w]
puts -nonewline $channel $text
close $channel
puts "handoff_pin_on_notch: a clock pin moved to $rect"
