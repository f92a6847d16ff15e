foreach name {KIT BLOCK_DIR DESIGN_DIR SDC} {
  if {![info exists ::env($name)]} {
    error "setup.tcl: $name is not set"
  }
}
source $::env(KIT)
set block_dir $::env(BLOCK_DIR)
source [file join $block_dir setup.tcl]
# cells that the block bars beside the kit's
if {[info exists block_dont_use]} {
  lappend kit(dont_use) {*}$block_dont_use
}
set design_dir $::env(DESIGN_DIR)
set sdc_file $::env(SDC)

read_lef $kit(tech_lef)
foreach lef [concat $kit(cell_lefs) $kit(macro_lefs)] {
  read_lef $lef
}
# The slow corner unless a stage names another. Stages that repair hold
# load the slow and the fast corner together (CORNERS), each with the
# macros' typical view.
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "SS"}]
set corners [expr {[info exists ::env(CORNERS)] ? $::env(CORNERS) : $corner}]
if {[llength $corners] > 1} {
  define_corners {*}$corners
  foreach corner $corners {
    foreach lib [concat $kit(libs,$corner) $kit(macro_libs)] {
      read_liberty -corner $corner $lib
    }
  }
  set corner [lindex $corners 0]
} else {
  foreach lib [concat $kit(libs,$corner) $kit(macro_libs)] {
    read_liberty $lib
  }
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
  # The fast libraries lack a few arcs that the slow ones have (STA-1122).
  # Where the port budgets make this read the first to time the design,
  # those warnings land here and are no fault of the constraints.
  set problems [regexp -all -line {^\[(WARNING|ERROR) (?!STA-1122)} $text]
  if {$problems > 0} {
    error "constraints $file: $problems warnings or errors while reading"
  }
}

# Repair keeps a fifth of each slew and capacitance limit in hand for the
# gap between estimated and extracted wires. It sees no slew on a net that
# case analysis holds constant, while sign-off still limits it, so the case
# on the scan enable is lifted while its tree is repaired and then set back as the
# functional constraints have it.
proc repair_limits {} {
  global scan_enable_port
  unset_case_analysis [get_ports $scan_enable_port]
  repair_design -slew_margin 20 -cap_margin 20 -case_ports
  set_case_analysis 0 [get_ports $scan_enable_port]
}

# hold repair with the kit's RVT hold buffers alone, with any further
# options of repair_timing
proc repair_hold {args} {
  global kit
  set others {}
  foreach cell [get_lib_cells {BUF* HB*}] {
    if {[get_name $cell] ni $kit(hold_buffers)} {
      lappend others $cell
    }
  }
  set_dont_use $others
  repair_timing -hold {*}$args
  unset_dont_use $others
  set_dont_use $kit(dont_use)
}

# decap and filler cells of every threshold, for the gaps before routing
proc gap_cells {} {
  set cells {}
  foreach vt {L R SL} {
    foreach size {10 6 4 2 1} {
      lappend cells DECAPx${size}_ASAP7_75t_$vt
    }
    lappend cells FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
  }
  return $cells
}
