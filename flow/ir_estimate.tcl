set flow_dir [file dirname [file normalize [info script]]]
source [file join $flow_dir setup.tcl]
set stage [expr {[info exists ::env(IR_STAGE)] ? $::env(IR_STAGE) : "placed"}]
read_db $design_dir/$stage.odb
read_constraints $sdc_file
source [file join $flow_dir wire_rc.tcl]
estimate_parasitics -placement

# Macro power from the block's setup, in watts. A scale other than 1 takes
# the specification's figures to another clock.
set macro_scale [expr {[info exists ::env(IR_MACRO_SCALE)] ? $::env(IR_MACRO_SCALE) : 1.0}]
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[dict exists $macro_power $master_name]} {
    set_pdnsim_inst_power -inst [$inst getName] -power [expr {$macro_scale * [dict get $macro_power $master_name]}]
  }
}
puts "ir_estimate: $stage layout, macro power scaled by $macro_scale"

set report_dir $design_dir/reports/ir_${stage}_x$macro_scale

# IR_ACTIVITY names a simulation's activity file and the instance path of the
# block in it. Without it the timer's default activity stands.
if {[info exists ::env(IR_ACTIVITY)]} {
  lassign $::env(IR_ACTIVITY) activity_file activity_scope
  if {$activity_file eq "" || $activity_scope eq ""} {
    error "ir_estimate: IR_ACTIVITY must give the activity file and its scope"
  }
  if {![file isfile $activity_file] || [file size $activity_file] == 0} {
    error "ir_estimate: activity file $activity_file is missing or empty"
  }
  switch [file extension $activity_file] {
    .saif {read_saif -scope $activity_scope $activity_file}
    .vcd {read_vcd -scope $activity_scope $activity_file}
    default {error "ir_estimate: $activity_file is neither SAIF nor VCD"}
  }

  utl::teeStringBegin
  report_activity_annotation
  set annotation [utl::teeStringEnd]
  set annotated 0
  set pins 0
  foreach {line origin count} [regexp -all -inline -line {^(vcd|saif|input|unannotated) +([0-9]+)$} $annotation] {
    if {$origin in {vcd saif}} {
      incr annotated $count
    }
    incr pins $count
  }
  if {$annotated == 0} {
    error "ir_estimate: no pin annotated from $activity_file at scope $activity_scope"
  }
  puts [format "ir_estimate: activity of %s at %s on %d of %d pins (%.1f%%)" \
    $activity_file $activity_scope $annotated $pins [expr {100.0 * $annotated / $pins}]]
  append report_dir _[file rootname [file tail $activity_file]]
}

file mkdir $report_dir
report_power > $report_dir/power.txt

# typical corner, fed over the M9 straps, which are the block pins
set_pdnsim_net_voltage -net VDD -voltage 0.7
set_pdnsim_net_voltage -net VSS -voltage 0.0
foreach net {VDD VSS} {
  analyze_power_grid -net $net -source_type FULL -voltage_file $report_dir/$net.csv
}
