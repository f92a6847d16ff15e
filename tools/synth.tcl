# gatesyn tools/synth.tcl kit KIT.tcl sdc FILE lanes N threads N setup_margin PS out DIR rtl {FILES}
set options [dict create lanes 32 threads 8 setup_margin 0]
set options [dict merge $options [dict create {*}$argv]]
foreach key {kit sdc out rtl} {
  if {![dict exists $options $key]} {
    error "synth.tcl: no value for $key"
  }
}
set out [dict get $options out]
file mkdir $out
source [dict get $options kit]

set_thread_count [dict get $options threads]

# libraries, slow corner, macros last
read_liberty {*}$kit(libs,SS)
read_liberty {*}$kit(macro_libs)
read_lef $kit(tech_lef)
read_lef {*}$kit(cell_lefs)
read_lef {*}$kit(macro_lefs)
set_dont_use $kit(synth_dont_use)
set_tie_cells -low {TIELOx1_ASAP7_75t_R L} -high {TIEHIx1_ASAP7_75t_R H}

# registers stay as the RTL names them, so the rtl and scan checks can follow
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_rtl -top tka_top -parameter LANES=[dict get $options lanes] {*}[dict get $options rtl]
link_design
read_sdc -read_dir /opt/signoff [dict get $options sdc]

# the synthesis guard band, in ps, on every register and output path
set setup_margin [dict get $options setup_margin]
if {$setup_margin > 0} {
  set_path_margin -setup -to [all_registers -data_pins] $setup_margin
  set_path_margin -setup -to [all_outputs] $setup_margin
}

# instantiated clock gates and reset synchronizers
set kept [get_cells -hierarchical -filter "ref_name =~ ICG* || ref_name =~ DFFASRHQN* || ref_name =~ AO22x2* || ref_name =~ INVx2*"]
if {[llength $kept] > 0} {
  set_dont_touch $kept
}

# Register banks of 8 bits or more that share an enable get an inferred
# LVT clock gate. Its SE pin is tied low here and joined to scan_en when the
# scan flip-flops are swapped in.
set_clock_gating -cells ICGx4_ASAP7_75t_L -min_bits 8

# the equivalence proof follows the stages that this run writes
synthesize -effort medium -stages $out/hints
write_hints $out/hints
report_results > $out/synth_results.txt
report_cell_usage -flat > $out/synth_cells.txt
report_estimate -path_count 4 > $out/synth_estimate.txt
report_checks -path_count 20 > $out/synth_paths.txt

# 200 worst setup endpoints for the guard-band table, recovery left out
report_checks -path_count 240 -format end > $out/synth_ends.txt
set async [dict create]
foreach pin [all_registers -async_pins] {
  dict set async [get_full_name $pin] 1
}
set ends [open $out/synth_ends.txt r]
set listed [open $out/synth_endpoints.tsv w]
puts $listed "endpoint\tslack_ps"
set count 0
while {[gets $ends line] >= 0 && $count < 200} {
  if {[regexp {^Endpoint (.+), slack ([-0-9.]+)} $line -> endpoint slack] && ![dict exists $async $endpoint]} {
    puts $listed "$endpoint\t$slack"
    incr count
  }
}
close $ends
close $listed
file delete $out/synth_ends.txt
if {$count < 200} {
  error "synth.tcl: only $count setup endpoints timed"
}

write_netlist -noattr $out/synth.v

# threshold mix and flip-flops, by instance count
set cells 0
set slvt 0
set flops 0
set usage [open $out/synth_cells.txt r]
while {[gets $usage line] >= 0} {
  if {![regexp {^\s*([0-9]+)\s+[0-9.]+\s+(\S+_ASAP7_75t_(L|R|SL))$} $line -> count cell vt]} {
    continue
  }
  incr cells $count
  if {$vt eq "SL"} {
    incr slvt $count
  }
  if {[regexp {^(DFF|SDF)} $cell]} {
    incr flops $count
  }
}
close $usage
set summary [open $out/synth_summary.txt w]
puts $summary "cells $cells"
puts $summary "flops $flops"
puts $summary "slvt_share [format %.4f [expr {double($slvt) / $cells}]]"
close $summary
