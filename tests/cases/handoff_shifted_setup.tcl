# tclsh tests/cases/handoff_shifted_setup.tcl IN_LIB OUT_LIB
# A model whose setup checks on the west ports (cand_*, bnd_*) are 40 ps
# too short, as a model written from a stale layout would give.
lassign $argv in_file out_file
set shift 40.0
set in [open $in_file r]
set out [open $out_file w]
set pin ""
set setup 0
set changed 0
while {[gets $in line] >= 0} {
  if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
    set setup 0
  } elseif {[regexp {^\s*timing_type\s*:\s*(\S+)\s*;} $line -> type]} {
    set setup [expr {$type eq "setup_rising" && ([string match cand_* $pin] || [string match bnd_* $pin])}]
  } elseif {[regexp {^\s*timing\(\)} $line]} {
    set setup 0
  } elseif {$setup && [regexp {^(\s*(?:values\()?)"([^"]*)"(.*)$} $line -> head numbers tail]} {
    set numbers [join [lmap value [split $numbers ,] {format %.2f [expr {$value - $shift}]}] ,]
    set line "$head\"$numbers\"$tail"
    incr changed
  }
  puts $out $line
}
close $in
close $out
puts "handoff_shifted_setup: $changed table rows of west setup checks shifted by -$shift ps"
if {$changed == 0} {
  exit 1
}
