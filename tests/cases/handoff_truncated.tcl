# tclsh tests/cases/handoff_truncated.tcl IN OUT
# The first half of a view, as an interrupted copy leaves it.
lassign $argv in_file out_file
set in [open $in_file rb]
set out [open $out_file wb]
set kept [fcopy $in $out -size [expr {[file size $in_file] / 2}]]
close $in
close $out
puts "handoff_truncated: $kept of [file size $in_file] bytes kept"
