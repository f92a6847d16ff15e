# openroad -exit scripts/memory_leads.tcl, with the flow's environment,
# CORNER, CORR_DEF, CORR_SPEF and CORR_OUT
set check memory_leads
proc fail {message} {
  puts "$::check: FAIL $message"
  exit 1
}
foreach name {CORNER CORR_OUT} {
  if {![info exists ::env($name)]} {
    fail "$name is not set"
  }
}
source [file join [file dirname [file normalize [info script]]] read_routed.tcl]

# memory clock pins, and the registers' mean arrival as the clock report
# takes it
set macros [dict create]
set macro_pins {}
foreach {name pin} [macro_clock_pins] {
  dict set macros $name [list $pin [get_property $pin arrival_max_rise]]
  lappend macro_pins [get_full_name $pin]
}
set register_arrivals {}
foreach pin [all_registers -clock clk -clock_pins -edge_triggered] {
  if {[get_full_name $pin] ni $macro_pins} {
    lappend register_arrivals [get_property $pin arrival_max_rise]
  }
}
if {[dict size $macros] == 0 || [llength $register_arrivals] == 0} {
  fail "no macro or no register clock pin found"
}
set register_mean [expr {[tcl::mathop::+ {*}$register_arrivals] / [llength $register_arrivals]}]

# Worst slack of the paths into each memory and out of it. A lead moves
# slack from the paths in to the paths out, so the leads that keep the
# margins form a window: setup at SS keeps memory_setup_margin, because
# the memories' timing is a derated typical view, and hold at FF keeps
# memory_hold_margin.
set corner $::env(CORNER)
set setup_corner [expr {$corner eq "SS"}]
set margin [expr {$setup_corner ? $memory_setup_margin : $memory_hold_margin}]
set out [open $::env(CORR_OUT) w]
puts $out "macro\tcorner\tlead_ps\tsetup_in_ps\tsetup_out_ps\thold_in_ps\thold_out_ps\tlowest_lead_ps\thighest_lead_ps"
set outside {}
dict for {name entry} $macros {
  lassign $entry clock_pin arrival
  set data_inputs {}
  foreach pin [get_pins -of_objects [get_cells $name] -filter "direction == input"] {
    if {[get_full_name $pin] ne [get_full_name $clock_pin]} {
      lappend data_inputs $pin
    }
  }
  set figures [list [expr {$register_mean - $arrival}]]
  foreach kind {max min} {
    lappend figures [worst_path_slack $kind -to $data_inputs] [worst_path_slack $kind -from $clock_pin]
  }
  foreach figure [lrange $figures 1 end] {
    if {$figure eq ""} {
      fail "$name has a side without a timed path"
    }
  }
  lassign $figures lead setup_in setup_out hold_in hold_out
  if {$setup_corner} {
    set lowest [expr {$lead - $setup_out + $margin}]
    set highest [expr {$lead + $setup_in - $margin}]
  } else {
    set lowest [expr {$lead - $hold_in + $margin}]
    set highest [expr {$lead + $hold_out - $margin}]
  }
  lappend figures $lowest $highest
  puts $out [join [list $name $corner {*}[lmap figure $figures {format %.1f $figure}]] \t]
  set verdict inside
  if {$lead < $lowest || $lead > $highest} {
    set verdict outside
    lappend outside $name
  }
  puts [format "%s: %s %s lead %.1f ps, %s the window %.1f to %.1f ps (setup in %.1f out %.1f, hold in %.1f out %.1f)" \
    $check $corner $name $lead $verdict $lowest $highest $setup_in $setup_out $hold_in $hold_out]
}
close $out
set kind [expr {$setup_corner ? "setup" : "hold"}]
if {[llength $outside] > 0} {
  puts "$check: FAIL $corner lead outside its $kind window of $margin ps on [join $outside {, }]"
  exit 1
}
puts "$check: PASS every memory's lead within its $kind window of $margin ps at $corner, registers' mean [format %.1f $register_mean] ps"
