# tclsh tests/cases/handoff_box_outline.tcl IN_LEF OUT_LEF
# An abstract whose outline and obstructions are the bounding box, as the
# layout tool's own abstract writer draws them.
lassign $argv in_file out_file
set channel [open $in_file r]
set text [read $channel]
close $channel
if {![regexp -line {^\s*SIZE (\S+) BY (\S+) ;} $text -> width height]} {
  puts "handoff_box_outline: no SIZE in $in_file"
  exit 1
}
set count [regsub -all -line {^(\s*)POLYGON .*;$} $text "\\1RECT 0 0 $width $height ;" text]
set channel [open $out_file w]
puts -nonewline $channel $text
close $channel
puts "handoff_box_outline: $count outlines replaced by the bounding box"
if {$count == 0} {
  exit 1
}
