source [file join $block_dir eco.tcl]

# A released net that the edit reads, held to the cell that drives it, so
# that the edit stops rather than join a net of another layout.
proc released_net {net_name driver_name master_name} {
  global block
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    error "eco_a.tcl: no net $net_name"
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set inst [$iterm getInst]
      if {[$inst getName] ne $driver_name || [[$inst getMaster] getName] ne $master_name} {
        error "eco_a.tcl: $net_name is driven by [$inst getName] ([[$inst getMaster] getName]), not $driver_name"
      }
      return $net_name
    }
  }
  error "eco_a.tcl: $net_name has no driver"
}

# STATUS bit 2
# The read data of bit 2 passes an AO22 that adds irq while the STATUS
# decode is high. The spares hold no OR gate, so both B inputs take the old
# read data. The irq flip-flop has only QN, which a spare inverter turns.
set status_decode [released_net _014280_ _048658_ AND4x1_ASAP7_75t_R]
set read_bit2 [released_net net2368 _048715_ AO221x1_ASAP7_75t_R]
set irq_inverted [released_net _005419_ {u_regs.irq$_SDFF_PP0_} SDFHx3_ASAP7_75t_R]
set read_bit2_load rebuffer8017

eco_connect spare_b053_0 A $irq_inverted
eco_connect spare_b053_0 Y eco_a_irq
eco_connect spare_b053_10 A1 $status_decode
eco_connect spare_b053_10 A2 eco_a_irq
eco_connect spare_b053_10 B1 $read_bit2
eco_connect spare_b053_10 B2 $read_bit2
eco_connect spare_b053_10 Y eco_a_status_bit2
eco_connect $read_bit2_load A eco_a_status_bit2

# axi_arprot[1]
# The port has an output buffer of its own, whose input shares a tie-low
# net with other constant ports. The buffer's input moves to a spare
# inverter whose input stays on its cluster's tie net, so no port moves.
set port_net [$block findNet {axi_arprot[1]}]
set port_pins [$port_net getITerms]
if {[llength $port_pins] != 1 || ![[lindex $port_pins 0] isOutputSignal]} {
  error "eco_a.tcl: axi_arprot\[1\] is not on a net of its own output buffer"
}
set port_buffer [[lindex $port_pins 0] getInst]
set tie_net [[$port_buffer findITerm A] getNet]
set tie_loads [expr {[llength [$tie_net getITerms]] - 1}]
puts "eco_a: axi_arprot\[1\] has its own buffer [$port_buffer getName], whose input [$tie_net getName] feeds $tie_loads buffers"
eco_connect spare_b062_0 Y eco_a_arprot_1
eco_connect [$port_buffer getName] A eco_a_arprot_1

# spares used and left
# A spare counts as used when one of its pins was reconnected. Tie cells
# are left out, and the leg is that of the spare-cell map.
set used [dict create]
foreach edit $eco_edits {
  if {[regexp {^connected (spare_[bc][0-9]+_[0-9]+)/} $edit -> name]} {
    dict set used $name 1
  }
}
set dbu [$block getDbUnitsPerMicron]
set spares [dict create]
set spares_used [dict create]
set used_lines {}
foreach inst [$block getInsts] {
  if {![regexp {^spare_[bc][0-9]+_[0-9]+$} [$inst getName]]} {
    continue
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  set key [list [expr {$y < $notch_y ? "south" : "west"}] [[$inst getMaster] getName]]
  dict incr spares $key
  if {[dict exists $used [$inst getName]]} {
    dict incr spares_used $key
    lappend used_lines [format "%-16s %-24s %8.1f %8.1f" [$inst getName] [lindex $key 1] $x $y]
  }
}
if {[dict size $used] != [llength $used_lines]} {
  error "eco_a.tcl: [dict size $used] spares reconnected, [llength $used_lines] found"
}
set out [open $design_dir/reports/eco_spares.txt w]
puts $out [format "%-6s %-24s %6s %6s %6s" leg cell spares used left]
set total_used 0
set total_left 0
foreach key [lsort [dict keys $spares]] {
  set count [dict get $spares $key]
  set count_used [expr {[dict exists $spares_used $key] ? [dict get $spares_used $key] : 0}]
  puts $out [format "%-6s %-24s %6d %6d %6d" {*}$key $count $count_used [expr {$count - $count_used}]]
  incr total_used $count_used
  incr total_left [expr {$count - $count_used}]
}
puts $out ""
puts $out [format "%-16s %-24s %8s %8s" spare cell x_um y_um]
puts $out [join $used_lines \n]
close $out
puts "eco_a: $total_used spares used, $total_left left, by type and leg in reports/eco_spares.txt"
