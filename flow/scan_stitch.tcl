set flow_dir [file dirname [file normalize [info script]]]
source [file join $flow_dir setup.tcl]
source [file join $flow_dir scan_trace.tcl]
read_db $design_dir/global.odb
read_constraints $sdc_file
source [file join $flow_dir wire_rc.tcl]
set_dont_use $kit(dont_use)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# bands of ten rows, walked west to east and back
set band_height [expr {10 * $row_height}]

set domains [scan_domains $block]
set by_domain [dict create]
foreach domain [dict keys $scan_chain_plan] {
  dict set by_domain $domain {}
}
dict for {name domain} $domains {
  if {![dict exists $by_domain $domain]} {
    error "scan_stitch.tcl: no chain takes $name, clocked from '$domain'"
  }
  set inst [$block findInst $name]
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  set band [expr {int($y / $band_height)}]
  set along [expr {$band % 2 == 0 ? $x : -$x}]
  dict lappend by_domain $domain [list $band $along $name]
}

# a synchronizer's first stage never ends a chain
proc is_first_stage {name} {
  string match $::synchronizer_first_stage $name
}

dict for {domain entries} $by_domain {
  puts "scan_stitch: [llength $entries] flip-flops on $domain"
}

set chains {}
dict for {domain indices} $scan_chain_plan {
  set ordered {}
  foreach entry [lsort -integer -index 0 [lsort -real -index 1 [dict get $by_domain $domain]]] {
    lappend ordered [lindex $entry 2]
  }

  set count [llength $indices]
  set total [llength $ordered]
  set start 0
  for {set part 0} {$part < $count} {incr part} {
    set end [expr {($total * ($part + 1)) / $count}]
    set flops [lrange $ordered $start [expr {$end - 1}]]
    set start $end
    set moves 0
    while {[is_first_stage [lindex $flops end]] && $moves < [llength $flops]} {
      set flops [linsert [lrange $flops 0 end-1] 0 [lindex $flops end]]
      incr moves
    }
    if {[is_first_stage [lindex $flops end]]} {
      error "scan_stitch.tcl: chain [lindex $indices $part] holds only synchronizer first stages"
    }
    lappend chains [lindex $indices $part] $domain $flops
  }
}

# drivers left with no load once a port net is taken over
proc remove_dead_drivers {net} {
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set driver "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        return
      }
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    odb::dbNet_destroy $net
    if {$driver eq "NULL" || ![regexp {^(BUF|TIE)} [[$driver getMaster] getName]]} {
      return
    }
    set input [$driver findITerm A]
    set net [expr {$input eq "NULL" ? "NULL" : [$input getNet]}]
    odb::dbInst_destroy $driver
  }
}

# a buffer beside each scan port, on the core's edge below the pin
set port_buffer [[ord::get_db] findMaster BUFx4_ASAP7_75t_R]
proc add_port_buffer {block master bterm name input output} {
  global core_y0
  set buffer [odb::dbInst_create $block $master $name]
  set box [$bterm getBBox]
  set dbu [$block getDbUnitsPerMicron]
  $buffer setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {round($core_y0 * $dbu)}]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $input
  [$buffer findITerm Y] connect $output
}

# stitch: port, SI to QN along the chain, last QN to the port
set tie_net [$block findNet scan_tie_low]
if {$tie_net ne "NULL"} {
  $tie_net setDoNotTouch false
}
foreach {index domain flops} $chains {
  set port [$block findBTerm "scan_in\[$index\]"]
  set net [odb::dbNet_create $block scan_in_buffered_$index]
  add_port_buffer $block $port_buffer $port scan_in_buffer_$index [$port getNet] $net
  foreach name $flops {
    set inst [$block findInst $name]
    set scan_input [$inst findITerm SI]
    $scan_input disconnect
    $scan_input connect $net
    set output [$inst findITerm QN]
    set net [$output getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block ${name}_qn]
      $output connect $net
    }
  }
  set port [$block findBTerm "scan_out\[$index\]"]
  set old_net [$port getNet]
  set output [odb::dbNet_create $block scan_out_buffered_$index]
  $port connect $output
  add_port_buffer $block $port_buffer $port scan_out_buffer_$index $net $output
  remove_dead_drivers $old_net
  puts [format "scan_stitch: chain %2d on %-4s %5d flip-flops, %s to %s" $index $domain [llength $flops] \
    [lindex $flops 0] [lindex $flops end]]
}

# the tie net of the scan inputs must now be empty
if {$tie_net ne "NULL"} {
  set left [llength [$tie_net getITerms]]
  if {$left != 1} {
    error "scan_stitch.tcl: [expr {$left - 1}] pins are still on scan_tie_low"
  }
  odb::dbInst_destroy [$block findInst scan_tie_low]
  odb::dbNet_destroy $tie_net
}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    set net [[$inst findITerm SI] getNet]
    if {$net eq "NULL" || [string match *tie* [$net getName]]} {
      error "scan_stitch.tcl: [$inst getName] has its scan input open or tied"
    }
  }
}

# the chains' port wires and scan_en get buffers
estimate_parasitics -placement
repair_design -case_ports
global_connect

set chain_count [write_scan_chains $block $design_dir/scan_chains.txt $domains]
puts "scan_stitch: $chain_count chains written to scan_chains.txt"

write_db $design_dir/stitched.odb
