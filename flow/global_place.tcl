set flow_dir [file dirname [file normalize [info script]]]
source [file join $flow_dir setup.tcl]
read_db $design_dir/scan.odb
read_constraints $sdc_file
source [file join $flow_dir wire_rc.tcl]
set_dont_use $kit(dont_use)

# every endpoint is timed
utl::teeStringBegin
check_setup -verbose -unconstrained_endpoints -no_clock
set unconstrained [utl::teeStringEnd]
if {[string trim $unconstrained] ne ""} {
  error "global_place.tcl: the constraints leave endpoints or clock pins untimed"
}

# every supply pin is on its net, and each net is one grid
set block [ord::get_db_block]
set open_supplies 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set kind [$iterm getSigType]
    if {$kind ne "POWER" && $kind ne "GROUND"} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $kind} {
      puts "unconnected supply [$inst getName]/[[$iterm getMTerm] getName]"
      incr open_supplies
    }
  }
}
if {$open_supplies > 0} {
  error "global_place.tcl: $open_supplies supply pins are not on their net"
}
foreach net {VDD VSS} {
  check_power_grid -net $net
}

global_placement -timing_driven -density $placement_density

# a buffer at every port, which repair then leaves in place
estimate_parasitics -placement
buffer_ports
repair_design -case_ports
global_connect

write_db $design_dir/global.odb
