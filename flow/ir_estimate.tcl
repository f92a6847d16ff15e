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
file mkdir $report_dir
report_power > $report_dir/power.txt

# typical corner, fed over the M9 straps, which are the block pins
set_pdnsim_net_voltage -net VDD -voltage 0.7
set_pdnsim_net_voltage -net VSS -voltage 0.0
foreach net {VDD VSS} {
  analyze_power_grid -net $net -source_type FULL -voltage_file $report_dir/$net.csv
}
