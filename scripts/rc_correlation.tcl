# tclsh scripts/rc_correlation.tcl KIT WIRE_LENGTHS SPEF RC_SCRIPT...
set check rc_correlation
source [file join [file dirname [file normalize [info script]]] layer_rc.tcl]

if {[llength $argv] < 4} {
  fail "usage: rc_correlation.tcl KIT WIRE_LENGTHS SPEF RC_SCRIPT..."
}
lassign $argv kit_file lengths_file spef_file
set rc_scripts [lrange $argv 3 end]
if {![file readable $kit_file]} {
  fail "no kit set-up $kit_file"
}
source $kit_file

# the flow's values, and the kit's vias as extraction takes them
lassign [liberty_units [lindex $kit(libs,SS) 0]] ohm_unit ff_unit
set flow [flow_layer_rc $kit_file $rc_scripts $ohm_unit $ff_unit]
set flow_others $other_commands
set via_ohms [kit_via_ohms $kit_file $kit(set_rc) $ohm_unit $ff_unit]

# judged layers: the signal layers, and M1 where nets run on it
lassign [read_wire_lengths $lengths_file] header rows
lassign [layer_columns $header] routing cuts
lassign [signal_layers $routing $kit(signal_layers)] wired layers
foreach layer $wired {
  if {![dict exists $flow $layer]} {
    fail "the flow sets no RC for $layer"
  }
}

set totals [read_spef_totals $spef_file]
set nets [judged_nets $header $rows $totals $wired $cuts]
lassign [fit_layers $nets $flow $via_ohms $wired] fitted samples
if {[dict exists $samples M1] && [llength [lindex [dict get $samples M1] 0]] >= 20} {
  set layers [linsert $layers 0 M1]
}

puts [format "%-6s %6s %9s %9s %7s %9s %9s %7s  %s" layer nets flow_R ext_R R_ratio flow_C ext_C C_ratio verdict]
puts [format "%-6s %6s %9s %9s %7s %9s %9s %7s" "" "" ohm/um ohm/um "" fF/um fF/um ""]
set failed {}
set worst 0.0
foreach layer $layers {
  if {![dict exists $samples $layer] || [llength [lindex [dict get $samples $layer] 0]] < 20} {
    set count [expr {[dict exists $samples $layer] ? [llength [lindex [dict get $samples $layer] 0]] : 0}]
    puts [format "%-6s %6d %s" $layer $count "too few nets to judge"]
    lappend failed "$layer (too few nets)"
    continue
  }
  set count [llength [lindex [dict get $samples $layer] 0]]
  lassign [dict get $flow $layer] flow_r flow_c
  lassign [dict get $fitted $layer] ext_r ext_c
  set r_ratio [expr {$flow_r / $ext_r}]
  set c_ratio [expr {$flow_c / $ext_c}]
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
  puts [format "%-6s %6d %9.2f %9.2f %7.3f %9.4f %9.4f %7.3f  %s" $layer $count \
    $flow_r $ext_r $r_ratio $flow_c $ext_c $c_ratio $verdict]
}

# the one value that placement estimates use, against the extracted layer mix
set length_by_layer [dict create]
foreach layer $layers {
  dict set length_by_layer $layer 0.0
}
set kind_column [lsearch $header kind]
set rule_column [lsearch $header rule]
foreach row $rows {
  if {[lindex $row $kind_column] ne "signal" || [lindex $row $rule_column] ne "-"} {
    continue
  }
  foreach layer $layers {
    set length [lindex $row [lsearch $header $layer]]
    dict set length_by_layer $layer [expr {[dict get $length_by_layer $layer] + $length}]
  }
}
if {[dict exists $flow signal] && [llength [dict get $flow signal]] == 2} {
  set length 0.0
  set mix_r 0.0
  set mix_c 0.0
  dict for {layer part} $length_by_layer {
    lassign [dict get $fitted $layer] ohms femtofarads
    set length [expr {$length + $part}]
    set mix_r [expr {$mix_r + $part * $ohms}]
    set mix_c [expr {$mix_c + $part * $femtofarads}]
  }
  lassign [dict get $flow signal] flow_r flow_c
  set mix_r [expr {$mix_r / $length}]
  set mix_c [expr {$mix_c / $length}]
  puts [format "%-6s %6s %9.2f %9.2f %7.3f %9.4f %9.4f %7.3f  %s" wire all \
    $flow_r $mix_r [expr {$flow_r / $mix_r}] $flow_c $mix_c [expr {$flow_c / $mix_c}] "placement value, not judged"]
}

puts "rc_correlation: [llength $nets] nets judged of [llength $rows] routed"
foreach command $flow_others {
  puts "rc_correlation: note: the RC scripts also run $command, whose effect on the estimates is not judged here"
}
if {[llength $failed] > 0} {
  puts [format "rc_correlation: FAIL worst layer %.1f%% off extraction (limit 5%%) on %s" [expr {100 * $worst}] [join $failed ", "]]
  exit 1
}
puts [format "rc_correlation: PASS worst layer %.1f%% off extraction (limit 5%%)" [expr {100 * $worst}]]
