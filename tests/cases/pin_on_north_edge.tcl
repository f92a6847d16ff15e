# openroad -no_init -exit tests/cases/pin_on_north_edge.tcl
# env: KIT, CASE_IN (a placed tka DEF), CASE_OUT
# Moves the cand_valid pin to the north edge of the die, where no pin may sit.

source $::env(KIT)
read_lef $kit(tech_lef)
foreach lef [concat $kit(cell_lefs) $kit(macro_lefs)] {
  read_lef $lef
}
read_def $::env(CASE_IN)

set block [ord::get_db_block]
set bterm [$block findBTerm cand_valid]
foreach bpin [$bterm getBPins] {
  odb::dbBPin_destroy $bpin
}
set die [$block getDieArea]
set layer [[ord::get_db_tech] findLayer M5]
set x [expr {[$die xMin] + 20000}]
set bpin [odb::dbBPin_create $bterm]
odb::dbBox_create $bpin $layer [expr {$x - 12}] [expr {[$die yMax] - 84}] [expr {$x + 12}] [$die yMax]
$bpin setPlacementStatus PLACED
write_def $::env(CASE_OUT)
