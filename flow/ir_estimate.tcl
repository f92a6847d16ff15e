set flow_dir [file dirname [file normalize [info script]]]
source [file join $flow_dir setup.tcl]
read_db $design_dir/placed.odb
read_constraints $sdc_file
source [file join $flow_dir wire_rc.tcl]
estimate_parasitics -placement

# macro power from the block's setup, in watts
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[dict exists $macro_power $master_name]} {
    set_pdnsim_inst_power -inst [$inst getName] -power [dict get $macro_power $master_name]
  }
}

set report_dir $design_dir/reports
file mkdir $report_dir
report_power > $report_dir/ir_power.txt

# typical corner, fed over the M9 straps, which are the block pins
set_pdnsim_net_voltage -net VDD -voltage 0.7
set_pdnsim_net_voltage -net VSS -voltage 0.0
foreach net {VDD VSS} {
  analyze_power_grid -net $net -source_type FULL -voltage_file $report_dir/ir_$net.csv
}
