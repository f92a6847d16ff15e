# tclsh tests/cases/handoff_unannotated.tcl IN_SPEF OUT_SPEF
# Parasitics that lack the first net of the extraction.
lassign $argv in_file out_file
set in [open $in_file r]
set out [open $out_file w]
set dropped ""
set dropping 0
while {[gets $in line] >= 0} {
  if {$dropped eq "" && [string match {\*D_NET *} $line]} {
    set dropped [lindex $line 1]
    set dropping 1
  }
  if {$dropping} {
    set dropping [expr {![string match {\*END*} $line]}]
    continue
  }
  puts $out $line
}
close $in
close $out
puts "handoff_unannotated: net $dropped left out"
if {$dropped eq ""} {
  exit 1
}
