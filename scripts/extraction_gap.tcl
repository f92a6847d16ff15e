foreach name {CORR_DEF CORR_SPEF GAP_SPEF} {
  if {![info exists ::env($name)]} {
    puts "extraction_gap: FAIL $name is not set"
    exit 1
  }
}
foreach name {CORR_DEF CORR_SPEF} {
  if {![file readable $::env($name)]} {
    puts "extraction_gap: FAIL no file $::env($name)"
    exit 1
  }
}

# the two corners of the ECO stage, one session
set ::env(CORNERS) "SS FF"
set flow_dir [file normalize [file join [file dirname [info script]] .. flow]]
if {[catch {source [file join $flow_dir setup.tcl]} message]} {
  puts "extraction_gap: FAIL $message"
  exit 1
}
set check extraction_gap
source [file join $flow_dir .. scripts layer_rc.tcl]
read_def $::env(CORR_DEF)
source [file join $flow_dir wire_rc.tcl]
set block [ord::get_db_block]

# signal nets that join two or more pins
set loaded {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    lappend loaded [$net getName]
  }
}

# Every loaded net must be in each file. The timer keeps the older
# parasitics of a net that a later file lacks, so the check is made on
# the files and not on the timer's annotation.
proc check_nets {path totals} {
  global loaded
  set missing {}
  foreach name $loaded {
    if {![dict exists $totals $name]} {
      lappend missing $name
    }
  }
  if {[llength $missing] > 0} {
    fail "[file tail $path] leaves [llength $missing] of [llength $loaded] loaded nets unannotated ([join [lrange $missing 0 4] {, }])"
  }
}

proc worst_slacks {} {
  set slacks [list [worst_slack -max -corner SS] [worst_slack -min -corner FF]]
  foreach slack $slacks {
    if {![string is double -strict $slack] || abs($slack) > 1e6} {
      fail "no timed path: worst slacks $slacks"
    }
  }
  return $slacks
}

# the flow's extraction, read as the ECO stage reads it
set flow_totals [read_spef_totals $::env(CORR_SPEF)]
check_nets $::env(CORR_SPEF) $flow_totals
foreach corner $corners {
  read_spef -corner $corner $::env(CORR_SPEF)
}
set ::clock_tree_built 1
read_constraints $sdc_file
set_propagated_clock [all_clocks]
lassign [worst_slacks] flow_setup flow_hold
set flow_name [file tail $::env(CORR_SPEF)]
puts [format "extraction_gap: %s setup SS %.1f ps, hold FF %.1f ps" $flow_name $flow_setup $flow_hold]

# The layout tool extracts with the ECO stage's rules and via resistances.
# The port budgets stay as the flow's extraction set them, as in that stage.
set ohm_unit [lindex [liberty_units [lindex $kit(libs,SS) 0]] 0]
set via_ohms [kit_via_ohms $::env(KIT) $kit(set_rc) $ohm_unit]
if {[dict size $via_ohms] == 0} {
  fail "no via resistance in $kit(set_rc)"
}
dict for {via ohms} $via_ohms {
  [[ord::get_db_tech] findLayer $via] setResistance $ohms
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $kit(rcx_rules)
write_spef $::env(GAP_SPEF)
set layout_totals [read_spef_totals $::env(GAP_SPEF)]
check_nets $::env(GAP_SPEF) $layout_totals
foreach corner $corners {
  read_spef -corner $corner $::env(GAP_SPEF)
}
lassign [worst_slacks] layout_setup layout_hold
puts [format "extraction_gap: layout tool's extraction setup SS %.1f ps, hold FF %.1f ps" $layout_setup $layout_hold]

# net totals over the loaded nets
set flow_c 0.0
set flow_r 0.0
set layout_c 0.0
set layout_r 0.0
set c_ratios {}
foreach name $loaded {
  lassign [dict get $flow_totals $name] c r
  lassign [dict get $layout_totals $name] other_c other_r
  set flow_c [expr {$flow_c + $c}]
  set flow_r [expr {$flow_r + $r}]
  set layout_c [expr {$layout_c + $other_c}]
  set layout_r [expr {$layout_r + $other_r}]
  if {$c > 0} {
    lappend c_ratios [expr {$other_c / $c}]
  }
}
if {$flow_c <= 0 || $flow_r <= 0} {
  fail "$flow_name holds no capacitance or resistance on the loaded nets"
}
set c_change [expr {100.0 * ($layout_c / $flow_c - 1)}]
set r_change [expr {100.0 * ($layout_r / $flow_r - 1)}]
puts [format "extraction_gap: capacitance %.2f pF against %.2f pF (%+.1f%%, median net %+.1f%%), resistance %.0f kohm against %.0f kohm (%+.1f%%), %d nets" \
  [expr {$layout_c / 1e3}] [expr {$flow_c / 1e3}] $c_change [expr {100.0 * ([median $c_ratios] - 1)}] \
  [expr {$layout_r / 1e3}] [expr {$flow_r / 1e3}] $r_change [llength $loaded]]

puts [format "extraction_gap: REPORT setup SS %.1f ps on %s, %.1f ps on the layout tool's (%+.1f), hold FF %.1f ps, %.1f ps (%+.1f), capacitance %+.1f%%, resistance %+.1f%%" \
  $flow_setup $flow_name $layout_setup [expr {$layout_setup - $flow_setup}] \
  $flow_hold $layout_hold [expr {$layout_hold - $flow_hold}] $c_change $r_change]
