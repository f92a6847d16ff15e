# openroad -exit scripts/extract.tcl, with KIT, CORR_DEF and CORR_SPEF set
foreach name {KIT CORR_DEF CORR_SPEF} {
  if {![info exists ::env($name)]} {
    puts "extract: FAIL $name is not set"
    exit 1
  }
}
if {![file readable $::env(CORR_DEF)]} {
  puts "extract: FAIL no layout $::env(CORR_DEF)"
  exit 1
}
source $::env(KIT)
read_lef $kit(tech_lef)
foreach lef [concat $kit(cell_lefs) $kit(macro_lefs)] {
  read_lef $lef
}
read_def $::env(CORR_DEF)

# The rules and the LEF hold no via resistance, so the cuts take the
# platform's estimate values.
set check extract
source [file join [file dirname [file normalize [info script]]] layer_rc.tcl]
set ohm_unit [lindex [liberty_units [lindex $kit(libs,SS) 0]] 0]
set via_ohms [kit_via_ohms $::env(KIT) $kit(set_rc) $ohm_unit]
if {[dict size $via_ohms] == 0} {
  fail "no via resistance in $kit(set_rc)"
}
set tech [ord::get_db_tech]
dict for {via ohms} $via_ohms {
  [$tech findLayer $via] setResistance $ohms
}

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $kit(rcx_rules)
write_spef $::env(CORR_SPEF)
set vias {}
dict for {via ohms} $via_ohms {
  lappend vias [format "%s %.1f" $via $ohms]
}
puts "extract: $::env(CORR_SPEF) written, via resistance in ohm [join $vias {, }]"
