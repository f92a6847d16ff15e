# tclsh scripts/rc_correlation.tcl KIT WIRE_LENGTHS EXTRACTED_SPEF -units UNITS
# tclsh scripts/rc_correlation.tcl KIT WIRE_LENGTHS EXTRACTED_SPEF -estimate ESTIMATED_SPEF
set check rc_correlation
source [file join [file dirname [file normalize [info script]]] layer_rc.tcl]

if {[llength $argv] != 5 || [lindex $argv 3] ni {-units -estimate}} {
  fail "usage: rc_correlation.tcl KIT WIRE_LENGTHS EXTRACTED_SPEF -units UNITS | -estimate ESTIMATED_SPEF"
}
lassign $argv kit_file lengths_file extracted_file mode estimate_file
if {![file readable $kit_file]} {
  fail "no kit set-up $kit_file"
}
source $kit_file

lassign [read_wire_lengths $lengths_file] header rows
lassign [layer_columns $header] routing cuts
lassign [signal_layers $routing $kit(signal_layers)] wired layers
set extracted [read_spef_totals $extracted_file]

# The unit values give each net's estimate from its routed wire on each
# layer and its vias on each cut layer.
if {$mode eq "-units"} {
  if {![file readable $estimate_file]} {
    fail "no unit values $estimate_file"
  }
  set channel [open $estimate_file r]
  if {[gets $channel] ne "layer\tkind\tohms\tfemtofarads"} {
    fail "$estimate_file is not a table of unit values"
  }
  set units [dict create]
  while {[gets $channel line] >= 0} {
    lassign [split $line \t] layer kind ohms femtofarads
    dict set units $layer [list $ohms $femtofarads]
  }
  close $channel
  set used {}
  set unvalued {}
  foreach column [concat $wired $cuts] {
    set index [lsearch $header $column]
    if {[dict exists $units $column]} {
      lappend used $index {*}[dict get $units $column]
    } elseif {$column in $wired} {
      fail "no unit values for $column in $estimate_file"
    } else {
      lappend unvalued $index $column
    }
  }
  set estimated [dict create]
  foreach row $rows {
    set resistance 0.0
    set capacitance 0.0
    foreach {index ohms femtofarads} $used {
      set length [lindex $row $index]
      set resistance [expr {$resistance + $ohms * $length}]
      set capacitance [expr {$capacitance + $femtofarads * $length}]
    }
    foreach {index column} $unvalued {
      if {[lindex $row $index] > 0} {
        fail "[lindex $row 0] has vias on $column, which has no resistance in $estimate_file"
      }
    }
    dict set estimated [lindex $row 0] [list $capacitance $resistance]
  }
} else {
  set estimated [read_spef_totals $estimate_file]
}

# estimate over extraction, net by net
set ratios [dict create]
set judged 0
set unmatched 0
foreach net [judged_nets $header $rows $wired] {
  lassign $net name layer length
  if {![dict exists $extracted $name] || ![dict exists $estimated $name]} {
    incr unmatched
    continue
  }
  lassign [dict get $extracted $name] extracted_c extracted_r
  lassign [dict get $estimated $name] estimated_c estimated_r
  if {$extracted_c <= 0.0 || $extracted_r <= 0.0} {
    incr unmatched
    continue
  }
  dict lappend ratios $layer [list [expr {$estimated_r / $extracted_r}] [expr {$estimated_c / $extracted_c}]]
  incr judged
}
if {[dict exists $ratios M1] && [llength [dict get $ratios M1]] >= 20} {
  set layers [linsert $layers 0 M1]
}

proc percentile {values share} {
  set sorted [lsort -real $values]
  return [lindex $sorted [expr {int($share * ([llength $sorted] - 1))}]]
}

puts [format "%-6s %6s %8s %15s %8s %15s  %s" layer nets R_ratio "R 10% to 90%" C_ratio "C 10% to 90%" verdict]
set failed {}
set worst 0.0
foreach layer $layers {
  set pairs [expr {[dict exists $ratios $layer] ? [dict get $ratios $layer] : {}}]
  if {[llength $pairs] < 20} {
    puts [format "%-6s %6d  too few nets to judge" $layer [llength $pairs]]
    lappend failed "$layer (too few nets)"
    continue
  }
  set resistances {}
  set capacitances {}
  foreach pair $pairs {
    lappend resistances [lindex $pair 0]
    lappend capacitances [lindex $pair 1]
  }
  set r_ratio [median $resistances]
  set c_ratio [median $capacitances]
  set verdict pass
  foreach ratio [list $r_ratio $c_ratio] {
    set off [expr {abs($ratio - 1.0)}]
    if {$off > $worst} {
      set worst $off
    }
    if {$off > 0.05} {
      set verdict fail
    }
  }
  if {$verdict eq "fail"} {
    lappend failed $layer
  }
  puts [format "%-6s %6d %8.3f %7.2f to %-5.2f %8.3f %7.2f to %-5.2f  %s" $layer [llength $pairs] \
    $r_ratio [percentile $resistances 0.1] [percentile $resistances 0.9] \
    $c_ratio [percentile $capacitances 0.1] [percentile $capacitances 0.9] $verdict]
}

puts "rc_correlation: $judged nets judged of [llength $rows] routed, $unmatched without both values"
set figure [format "worst layer %.1f%% off extraction" [expr {100 * $worst}]]

# the global-route estimate is a diagnostic and is only reported
if {$mode eq "-estimate"} {
  set outside [expr {[llength $failed] ? ", outside 5% on [join $failed {, }]" : ""}]
  puts "rc_correlation: REPORT global-route estimate, $figure$outside"
  exit 0
}
if {[llength $failed] > 0} {
  puts "rc_correlation: FAIL unit values, $figure (limit 5%) on [join $failed {, }]"
  exit 1
}
puts "rc_correlation: PASS unit values, $figure (limit 5%)"
