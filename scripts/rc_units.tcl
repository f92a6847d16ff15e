# run by the layout tool with the flow's environment and CORR_UNITS, and
# CORR_RC_SCRIPT for another RC script than the flow's
set check rc_units
source [file join [file dirname [file normalize [info script]]] layer_rc.tcl]
if {![info exists ::env(CORR_UNITS)]} {
  fail "CORR_UNITS is not set"
}
set flow_dir [file normalize [file join [file dirname [info script]] .. flow]]
set rc_script [expr {[info exists ::env(CORR_RC_SCRIPT)] ? $::env(CORR_RC_SCRIPT) : [file join $flow_dir wire_rc.tcl]}]
if {![file readable $rc_script]} {
  fail "no RC script $rc_script"
}

# the kit and libraries first, then the RC script, as every stage has them
source [file join $flow_dir setup.tcl]
source $rc_script

utl::teeStringBegin
report_layer_rc
set report [utl::teeStringEnd]

# values per um of each routing layer and per cut of each via layer
set scale {ohm 1.0 kohm 1e3 mohm 1e6 ff 1.0 pf 1e3}
set units {}
set rows {}
foreach line [split $report \n] {
  set fields [lmap field [split $line |] {string trim $field}]
  if {[llength $fields] < 2 || [lindex $fields 0] eq "Layer"} {
    continue
  }
  if {[lindex $fields 0] eq ""} {
    set units {}
    foreach field [lrange $fields 1 end] {
      if {![regexp {^\((k?ohm|mohm|fF|pF)(/um)?\)$} $field -> unit per_um]} {
        fail "unknown unit $field in report_layer_rc"
      }
      lappend units [dict get $scale [string tolower $unit]]
    }
    set kind [expr {$per_um eq "" ? "via" : "wire"}]
    continue
  }
  set values [lrange $fields 1 end]
  if {[llength $values] != [llength $units] || [llength $values] != ($kind eq "wire" ? 2 : 1)
      || ![tcl::mathop::& {*}[lmap value $values {string is double -strict $value}]]} {
    fail "line of report_layer_rc not read: [string trim $line]"
  }
  set capacitance [expr {$kind eq "wire" ? [lindex $values 1] * [lindex $units 1] : 0.0}]
  lappend rows [list [lindex $fields 0] $kind [format %.6g [expr {[lindex $values 0] * [lindex $units 0]}]] \
    [format %.6g $capacitance]]
}
if {[llength $rows] == 0} {
  fail "report_layer_rc gave no layer"
}

set out [open $::env(CORR_UNITS) w]
puts $out "layer\tkind\tohms\tfemtofarads"
foreach row $rows {
  puts $out [join $row \t]
}
close $out
puts "rc_units: REPORT [llength $rows] layers from $rc_script written to $::env(CORR_UNITS)"
