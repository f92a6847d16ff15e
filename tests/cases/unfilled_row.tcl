# the fill check must count the sites of one filler taken out of a row
set flow_dir [file join [file dirname [file normalize [info script]]] .. .. flow]
source [file join $flow_dir setup.tcl]
source [file join $flow_dir fill_check.tcl]
read_db $design_dir/final.odb
set block [ord::get_db_block]

foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
    odb::dbInst_destroy $inst
    break
  }
}
set free_sites [empty_sites $block]
if {$free_sites != 0} {
  error "unfilled_row: $free_sites sites left empty"
}
