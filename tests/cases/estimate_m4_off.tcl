# tclsh tests/cases/estimate_m4_off.tcl WIRE_LENGTHS EXTRACTED_SPEF OUT_SPEF
# An estimate that equals extraction but for the nets that run mostly on
# M4, whose resistance and capacitance are 10% high.
lassign $argv lengths_file in_file out_file

set channel [open $lengths_file r]
set header [split [gets $channel] \t]
set columns {}
foreach layer {M1 M2 M3 M4 M5 M6 M7} {
  lappend columns [lsearch $header $layer]
}
set on_m4 [dict create]
while {[gets $channel line] >= 0} {
  set row [split $line \t]
  set longest [lindex $columns 0]
  foreach column $columns {
    if {[lindex $row $column] > [lindex $row $longest]} {
      set longest $column
    }
  }
  if {$longest == [lsearch $header M4]} {
    dict set on_m4 [lindex $row 0] 1
  }
}
close $channel

set in [open $in_file r]
set out [open $out_file w]
set names [dict create]
set section ""
set scaled 0
while {[gets $in line] >= 0} {
  set word [lindex [split $line] 0]
  switch -- $word {
    *NAME_MAP { set section map }
    *D_NET {
      set key [lindex $line 1]
      set name [expr {[dict exists $names $key] ? [dict get $names $key] : $key}]
      set section [expr {[dict exists $on_m4 [string map {\\ {}} $name]] ? "net" : ""}]
      if {$section eq "net"} {
        set line [format "*D_NET %s %g" $key [expr {1.1 * [lindex $line 2]}]]
        incr scaled
      }
    }
    *END { set section "" }
    *CONN - *CAP - *RES {}
    default {
      if {$section eq "map" && [string match {\**} $word]} {
        dict set names $word [lindex $line 1]
      } elseif {$section eq "net" && [regexp {^\d+$} $word]} {
        set fields [regexp -all -inline {\S+} $line]
        set line [join [lreplace $fields end end [expr {1.1 * [lindex $fields end]}]]]
      }
    }
  }
  puts $out $line
}
close $in
close $out
puts "estimate_m4_off: $scaled nets scaled"
if {$scaled == 0} {
  puts "estimate_m4_off: no net runs mostly on M4"
  exit 1
}
