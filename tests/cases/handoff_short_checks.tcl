# tclsh tests/cases/handoff_short_checks.tcl IN_LIB OUT_LIB TIMING_TYPE PS PIN_PATTERN...
# A model whose checks of one timing type on the matching pins are PS too
# short, as a model written from a stale layout would give: west setup
# (setup_rising 40 cand_* bnd_*) or scan-in hold (hold_rising 20 scan_in*).
set patterns [lassign $argv in_file out_file timing_type shortened]
set in [open $in_file r]
set out [open $out_file w]
set pin ""
set chosen 0
set changed 0
while {[gets $in line] >= 0} {
  if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
    set chosen 0
  } elseif {[regexp {^\s*timing_type\s*:\s*(\S+)\s*;} $line -> type]} {
    set chosen 0
    foreach pattern $patterns {
      if {$type eq $timing_type && [string match $pattern $pin]} {
        set chosen 1
      }
    }
  } elseif {[regexp {^\s*timing\(\)} $line]} {
    set chosen 0
  } elseif {$chosen && [regexp {^(\s*(?:values\()?)"([^"]*)"(.*)$} $line -> head numbers tail]} {
    set numbers [join [lmap value [split $numbers ,] {format %.2f [expr {$value - $shortened}]}] ,]
    set line "$head\"$numbers\"$tail"
    incr changed
  }
  puts $out $line
}
close $in
close $out
puts "handoff_short_checks: $changed table rows of $timing_type checks on $patterns shortened by $shortened ps"
if {$changed == 0} {
  exit 1
}
