# openroad -exit eco/eco_paths.tcl, with the flow's environment, CORNER,
# CORR_DEF, CORR_SPEF, ECO_CHANGES, ECO_PORTS and CORR_OUT: the worst setup
# and hold slack through every reconnected pin of an edit and to the ports
# that it changes, on the routed layout as sign-off times it
set check eco_paths
proc fail {message} {
  puts "$::check: FAIL $message"
  exit 1
}
foreach name {CORNER ECO_CHANGES ECO_PORTS CORR_OUT} {
  if {![info exists ::env($name)]} {
    fail "$name is not set"
  }
}
source [file join [file dirname [file normalize [info script]]] .. scripts read_routed.tcl]

proc slack_ps {kind args} {
  set slack [worst_path_slack $kind {*}$args]
  return [expr {$slack eq "" ? "none" : [format %.1f $slack]}]
}

# reconnected pins, as the edit lists them
set pins {}
set channel [open $::env(ECO_CHANGES) r]
while {[gets $channel line] >= 0} {
  if {[regexp {^connected (\S+)/(\S+) from \S+ to \S+$} $line -> inst pin]} {
    lappend pins [string map {\\ {}} $inst]/$pin
  } elseif {[string trim $line] ni {"" "no change"}} {
    fail "unread line in $::env(ECO_CHANGES): $line"
  }
}
close $channel
if {[llength $pins] == 0} {
  fail "$::env(ECO_CHANGES) lists no reconnected pin"
}

set out [open $::env(CORR_OUT) w]
puts $out "through\tcorner\tsetup_ps\thold_ps"
foreach name [lsort -unique $pins] {
  set pin [get_pins -quiet $name]
  if {[llength $pin] != 1} {
    fail "no pin $name"
  }
  puts $out "$name\t$::env(CORNER)\t[slack_ps max -through $pin]\t[slack_ps min -through $pin]"
}
foreach name $::env(ECO_PORTS) {
  set port [get_ports -quiet $name]
  if {[llength $port] != 1} {
    fail "no port $name"
  }
  puts $out "$name\t$::env(CORNER)\t[slack_ps max -to $port]\t[slack_ps min -to $port]"
}
close $out
puts "$check: REPORT [llength [lsort -unique $pins]] pins and [llength $::env(ECO_PORTS)] ports at $::env(CORNER) in $::env(CORR_OUT)"
