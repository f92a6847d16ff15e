set flow_dir [file dirname [file normalize [info script]]]
source [file join $flow_dir setup.tcl]
source [file join $flow_dir scan_trace.tcl]
source [file join $flow_dir fill_check.tcl]
read_db $design_dir/eco.odb
set block [ord::get_db_block]

# Plain fillers close any gap left in the rows, each of the threshold of
# its neighbours. Decap cells are left out here, since their metal, placed
# after routing, could break spacing to wires.
set fillers {}
foreach vt {L R SL} {
  lappend fillers FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
filler_placement $fillers
global_connect
check_placement

set free_sites [empty_sites $block]
puts "finish: $free_sites sites left empty"
if {$free_sites != 0} {
  error "finish.tcl: rows hold $free_sites sites more than the cells fill"
}

# layout first, before any extraction touches the wires
write_db $design_dir/final.odb
write_def $design_dir/final.def
set physical {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE_WELLTAP CORE_SPACER}} {
    dict set physical [$master getName] 1
  }
}
write_verilog -remove_cells [dict keys $physical] $design_dir/final.v

set chain_count [write_scan_chains $block $design_dir/scan_chains.txt [scan_domains $block]]
puts "finish: $chain_count scan chains traced into scan_chains.txt"

source [file join $flow_dir spare_map.tcl]
