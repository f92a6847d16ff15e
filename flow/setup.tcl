foreach name {KIT DESIGN_DIR SDC} {
  if {![info exists ::env($name)]} {
    error "setup.tcl: $name is not set"
  }
}
source $::env(KIT)
source [file join [file dirname [file normalize [info script]]] settings.tcl]
set design_dir $::env(DESIGN_DIR)
set sdc_file $::env(SDC)

read_lef $kit(tech_lef)
foreach lef [concat $kit(cell_lefs) $kit(macro_lefs)] {
  read_lef $lef
}
# the slow corner unless a stage names another
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "SS"}]
foreach lib [concat $kit(libs,$corner) $kit(macro_libs)] {
  read_liberty $lib
}

# A constraint that matches nothing only warns in the timer, so every
# message while the file is read stops the stage.
proc read_constraints {file} {
  utl::teeStringBegin
  set failed [catch {read_sdc $file} message]
  set text [utl::teeStringEnd]
  if {$failed} {
    error "constraints $file: $message"
  }
  set problems [regexp -all -line {^\[(WARNING|ERROR)} $text]
  if {$problems > 0} {
    error "constraints $file: $problems warnings or errors while reading"
  }
}
