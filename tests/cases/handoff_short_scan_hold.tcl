# tclsh tests/cases/handoff_short_scan_hold.tcl IN_LIB OUT_LIB
# A shift model whose hold checks on the scan inputs are 20 ps too short,
# so that a chip timing the block through it would miss a scan-in hold
# violation of up to that much.
lassign $argv in_file out_file
set shortened 20.0
set in [open $in_file r]
set out [open $out_file w]
set pin ""
set hold 0
set changed 0
while {[gets $in line] >= 0} {
  if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
    set hold 0
  } elseif {[regexp {^\s*timing_type\s*:\s*(\S+)\s*;} $line -> type]} {
    set hold [expr {$type eq "hold_rising" && [string match scan_in* $pin]}]
  } elseif {[regexp {^\s*timing\(\)} $line]} {
    set hold 0
  } elseif {$hold && [regexp {^(\s*(?:values\()?)"([^"]*)"(.*)$} $line -> head numbers tail]} {
    set numbers [join [lmap value [split $numbers ,] {format %.2f [expr {$value - $shortened}]}] ,]
    set line "$head\"$numbers\"$tail"
    incr changed
  }
  puts $out $line
}
close $in
close $out
puts "handoff_short_scan_hold: $changed table rows of scan input hold checks shortened by $shortened ps"
if {$changed == 0} {
  exit 1
}
