# tclsh tests/cases/handoff_short_checks.tcl IN_LIB OUT_LIB TIMING_TYPE PS PIN_PATTERN...
# A model whose checks or arcs of one timing type on the matching pins are
# PS shorter, as a model written from a stale layout would give: west setup
# (setup_rising 40 cand_* bnd_*) or scan-in hold (hold_rising 20 scan_in*).
# A pattern may also be a plain pin name. A type ending in :early or :late
# takes only the early arcs, which carry an sdf_cond, or only the late
# ones, and a negative PS makes them longer (rising_edge:early -6
# bnd_data[6]). Transition tables are left alone.
set patterns [lassign $argv in_file out_file timing_type shortened]
lassign [split $timing_type :] timing_type timing_kind
set in [open $in_file r]
set out [open $out_file w]
set pin ""
set matched 0
set early 0
set chosen 0
set changed 0
set pins {}
while {[gets $in line] >= 0} {
  if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
    set matched 0
    set chosen 0
  } elseif {[regexp {^\s*timing_type\s*:\s*(\S+)\s*;} $line -> type]} {
    set matched 0
    set early 0
    foreach pattern $patterns {
      if {$type eq $timing_type && ($pin eq $pattern || [string match $pattern $pin])} {
        set matched 1
      }
    }
  } elseif {[regexp {^\s*sdf_cond\s*:} $line]} {
    set early 1
  } elseif {[regexp {^\s*timing\(\)} $line]} {
    set matched 0
    set chosen 0
  } elseif {[regexp {^\s*(cell_rise|cell_fall|rise_constraint|fall_constraint)\(} $line]} {
    set chosen [expr {$matched && ($timing_kind eq "" || ($timing_kind eq "early") == $early)}]
  } elseif {[regexp {^\s*(rise_transition|fall_transition)\(} $line]} {
    set chosen 0
  } elseif {$chosen && [regexp {^(\s*(?:values\()?)"([^"]*)"(.*)$} $line -> head numbers tail]} {
    set numbers [join [lmap value [split $numbers ,] {format %.2f [expr {$value - $shortened}]}] ,]
    set line "$head\"$numbers\"$tail"
    incr changed
    if {$pin ni $pins} {
      lappend pins $pin
    }
  }
  puts $out $line
}
close $in
close $out
puts "handoff_short_checks: $changed table rows of $timing_type[expr {$timing_kind eq "" ? "" : " $timing_kind"}] on [llength $pins] pins matching $patterns shortened by $shortened ps"
if {$changed == 0} {
  exit 1
}
