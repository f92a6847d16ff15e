# a routed layout with the clock pin of one memory left open
source $::env(KIT)
read_lef $kit(tech_lef)
foreach lef [concat $kit(cell_lefs) $kit(macro_lefs)] {
  read_lef $lef
}
read_def $::env(CASE_IN)
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    [$inst findITerm clk] disconnect
    puts "macro_clock_open: [$inst getName]/clk left open"
    break
  }
}
write_def $::env(CASE_OUT)
