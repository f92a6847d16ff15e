# the chain trace must stop where a flip-flop inside a chain has lost its scan input
set flow_dir [file join [file dirname [file normalize [info script]]] .. .. flow]
source [file join $flow_dir setup.tcl]
source [file join $flow_dir scan_trace.tcl]
read_db $design_dir/final.odb
set block [ord::get_db_block]

foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set scan_input [$inst findITerm SI]
  if {![string match scan_in_* [[$scan_input getNet] getName]]} {
    $scan_input disconnect
    break
  }
}
write_scan_chains $block [file join $design_dir cases broken_scan_chain.txt] [scan_domains $block]
