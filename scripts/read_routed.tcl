# the routed design as sign-off times it: extracted, clocks propagated,
# or a stage on its estimates (CORR_CLOCKS ideal before the tree)
foreach name {CORR_DEF CORR_SPEF} {
  if {![info exists ::env($name)]} {
    puts "$::check: FAIL $name is not set"
    exit 1
  }
  if {![file readable $::env($name)]} {
    puts "$::check: FAIL no file $::env($name)"
    exit 1
  }
}
set flow_dir [file normalize [file join [file dirname [info script]] .. flow]]
source [file join $flow_dir setup.tcl]
read_def $::env(CORR_DEF)

# A flat layout whose names hold a slash is extracted with another divider.
set channel [open $::env(CORR_SPEF) r]
set divider /
while {[gets $channel line] >= 0} {
  if {[regexp {^\*DIVIDER\s+(\S)} $line -> divider] || [string match {\*D_NET*} $line]} {
    break
  }
}
close $channel
sta::set_path_divider $divider
read_spef $::env(CORR_SPEF)
sta::set_path_divider /

# a stage before the clock tree is timed with ideal clocks
set propagated [expr {![info exists ::env(CORR_CLOCKS)] || $::env(CORR_CLOCKS) eq "propagated"}]
if {$propagated} {
  set ::clock_tree_built 1
}
read_constraints $sdc_file
if {$propagated} {
  set_propagated_clock [all_clocks]
}

# each macro's clock pin, as a list of instance name and pin
proc macro_clock_pins {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == input"] {
      if {[get_property $pin is_register_clock]} {
        lappend found [$inst getName] $pin
      }
    }
  }
  return $found
}

# Worst slack in ps of the paths that the options select, empty where none.
# It is named apart from the timer's own worst_slack, which it would hide.
proc worst_path_slack {kind args} {
  set ends [find_timing_paths -path_delay $kind -group_path_count 1 -endpoint_path_count 1 {*}$args]
  if {[llength $ends] == 0} {
    return ""
  }
  return [expr {1e12 * [[lindex $ends 0] slack]}]
}
