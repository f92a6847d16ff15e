# the routed netlist, its parasitics and one mode's constraints, read by the timer alone
proc stop {message} {
  puts "check_handoff_timing: FAIL $message"
  exit 1
}

foreach name {HANDOFF_NETLIST HANDOFF_SPEFS HANDOFF_SDC} {
  if {![info exists ::env($name)]} {
    stop "$name is not set"
  }
}
source [file join [file dirname [file normalize [info script]]] .. flow setup.tcl]
set netlist $::env(HANDOFF_NETLIST)
set sdc $::env(HANDOFF_SDC)

foreach path [concat $netlist $::env(HANDOFF_SPEFS) $sdc] {
  if {![file exists $path] || [file size $path] == 0} {
    stop "[file tail $path] is missing or empty"
  }
}

# netlist
if {[catch {read_verilog $netlist; link_design $top} message]} {
  stop "[file tail $netlist] is unreadable: $message"
}
set block [ord::get_db_block]
puts "check_handoff_timing: [file tail $netlist] linked, [llength [$block getInsts]] instances, [llength [$block getNets]] nets"

# Every driver must be annotated. A driver whose net reaches nothing else
# (an unused input or macro output) has no wire and is left out.
foreach spef $::env(HANDOFF_SPEFS) {
  set name [file rootname [file tail $spef]]
  if {[catch {read_spef -name $name $spef} message]} {
    stop "[file tail $spef] is unreadable: $message"
  }
  utl::teeStringBegin
  report_parasitic_annotation -name $name -report_unannotated
  set report [utl::teeStringEnd]
  set missing {}
  set section ""
  set counts 0
  foreach line [split $report \n] {
    if {[regexp {^Found \d+ (partially )?unannotated} $line -> partly]} {
      set section [expr {$partly eq "" ? "none" : "part"}]
      incr counts
      continue
    }
    set driver [string trim $line]
    if {$driver eq ""} {
      continue
    }
    if {[string first / $driver] >= 0} {
      set term [$block findITerm $driver]
    } else {
      set term [$block findBTerm $driver]
    }
    if {$term eq "NULL" || $section eq "part"} {
      lappend missing $driver
      continue
    }
    set net [$term getNet]
    if {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      lappend missing $driver
    }
  }
  if {$counts != 2} {
    stop "no annotation counts for [file tail $spef] in the timer's report"
  }
  if {[llength $missing] > 0} {
    stop "[file tail $spef] leaves loaded drivers unannotated: [llength $missing] ([join [lrange $missing 0 4] {, }])"
  }
  puts "check_handoff_timing: [file tail $spef] read, every loaded net annotated"
}

# Constraints that stand alone: nothing sourced, and no warning while they
# are read in a session that has none of the block's own procedures.
set channel [open $sdc r]
set text [read $channel]
close $channel
if {[regexp -line {^\s*source\s} $text]} {
  stop "[file tail $sdc] sources another file"
}
if {[catch {read_constraints $sdc} message]} {
  stop "[file tail $sdc] is unreadable: $message"
}
set clocks [lmap clock [all_clocks] {get_name $clock}]
if {[llength $clocks] == 0} {
  stop "[file tail $sdc] defines no clock"
}
puts "check_handoff_timing: PASS [file tail $sdc] read on [file tail $netlist], clocks $clocks"
