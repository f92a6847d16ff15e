# openroad -no_init -exit scripts/layout_picture.tcl, with QT_QPA_PLATFORM=offscreen
# env: KIT (kit set-up), PICTURE_DEF, PICTURE_PNG
foreach name {KIT PICTURE_DEF PICTURE_PNG} {
  if {![info exists ::env($name)]} {
    puts "layout_picture: $name is not set"
    exit 2
  }
}
source $::env(KIT)
read_lef $kit(tech_lef)
foreach lef [concat $kit(cell_lefs) $kit(macro_lefs)] {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# cells, macros and the clock nets; fill, signal wires, supplies and the grid stay hidden
set hidden {}
foreach control {{Instances/Physical/Fill cell} Instances/Physical/Welltap Nets/Power Nets/Ground Nets/Signal Layers/M8 Layers/M9 Misc/Instances/Names} {
  lappend hidden -display_option [list $control false]
}
# the die exactly, so that the spare-cell marks can be drawn by position
set die [[ord::get_db_block] getDieArea]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set area [list [expr {[$die xMin] / double($dbu)}] [expr {[$die yMin] / double($dbu)}] \
  [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]]
save_image -area $area -width 800 {*}$hidden [file normalize $::env(PICTURE_PNG)]
puts "layout_picture: die $area"
