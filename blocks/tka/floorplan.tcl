set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Macro x follows the sites. Macro y follows a grid that is common to the
# rows (0.27 um) and the M4 tracks (0.048 um), so that every row piece
# beside a macro is whole and every macro pin sits on a track.
set macro_x_grid $site_width
set macro_y_grid 2.16

proc snap_down {value grid} {
  expr {floor($value / $grid + 1e-6) * $grid}
}

proc find_macro {master_name pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name && [string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "floorplan.tcl: [llength $found] instances of $master_name match $pattern"
  }
  return [lindex $found 0]
}

set tree_master [$db findMaster fakeram7_64x256]
set store_master [$db findMaster fakeram_256x128]
set tree_width [expr {[$tree_master getWidth] / double($dbu)}]
set tree_height [expr {[$tree_master getHeight] / double($dbu)}]
set store_width [expr {[$store_master getWidth] / double($dbu)}]
set store_height [expr {[$store_master getHeight] / double($dbu)}]

# every macro seen in the netlist must be one of the seven planned
set macro_count 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    incr macro_count
  }
}
if {$macro_count != 7} {
  error "floorplan.tcl: the netlist holds $macro_count macros, the floorplan places 7"
}

# Both memory types have every pin on the left edge in R0. R0 therefore
# faces the pins west and MY faces them east.
set pin_side(R0) west
set pin_side(MY) east

# Vector ID store: in the west leg against the notch corner. The two
# macros face each other across the ID merge logic, which opens south
# toward the insertion engine.
set vid_channel 8.0
set vid_y [snap_down [expr {$core_y1 - $halo_side - $store_height}] $macro_y_grid]
set vid1_x [snap_down [expr {$core_notch_x - $halo_side - $store_width}] $macro_x_grid]
set vid0_x [snap_down [expr {$vid1_x - $halo_pin - $vid_channel - $halo_pin - $store_width}] $macro_x_grid]

# Query-vector store: west of the ID store, above the band along the south
# edge that holds the dot-product array, the sorter and the AXI and query
# pins. Again the two face each other across the read and load logic.
set south_band 20.0
set qvec_channel 6.0
set qvec_y [snap_down [expr {$core_y0 + $south_band + $halo_side}] $macro_y_grid]
set qvec1_x [snap_down [expr {$vid0_x - $halo_side - $halo_side - $store_width}] $macro_x_grid]
set qvec0_x [snap_down [expr {$qvec1_x - $halo_pin - $qvec_channel - $halo_pin - $store_width}] $macro_x_grid]

# Tree macros: one row in the southeast quarter, under the ID store's lower
# end. The two distance macros face each other across the replay logic.
# The node macro stands back to back with the first and faces west, toward
# the completion path and the ID store. The band under the row holds the
# rest of the insertion engine and, at the south edge, the register file.
set replay_channel 10.0
set tree_y [snap_down [expr {$vid_y - $halo_side - $halo_side - $tree_height}] $macro_y_grid]
set dist1_x [snap_down [expr {$core_x1 - $halo_side - $tree_width}] $macro_x_grid]
set dist0_x [snap_down [expr {$dist1_x - $halo_pin - $replay_channel - $halo_pin - $tree_width}] $macro_x_grid]
set node_x [snap_down [expr {$dist0_x - $halo_side - $halo_side - $tree_width}] $macro_x_grid]

set macro_plan [list \
  fakeram_256x128 u_vid*u_mem0*u_macro  $vid0_x  $vid_y  MY \
  fakeram_256x128 u_vid*u_mem1*u_macro  $vid1_x  $vid_y  R0 \
  fakeram_256x128 u_qvec*u_mem0*u_macro $qvec0_x $qvec_y MY \
  fakeram_256x128 u_qvec*u_mem1*u_macro $qvec1_x $qvec_y R0 \
  fakeram7_64x256 u_insert*u_node*u_macro  $node_x  $tree_y R0 \
  fakeram7_64x256 u_insert*u_dist0*u_macro $dist0_x $tree_y MY \
  fakeram7_64x256 u_insert*u_dist1*u_macro $dist1_x $tree_y R0]

set keepouts {}
foreach {master_name pattern x y orient} $macro_plan {
  set inst [find_macro $master_name $pattern]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact

  # the database holds the common 2 um halo, rows are cut for the full one
  odb::dbBox_create $inst [expr {round($halo_side * $dbu)}] [expr {round($halo_side * $dbu)}] \
    [expr {round($halo_side * $dbu)}] [expr {round($halo_side * $dbu)}]
  set box [$inst getBBox]
  set left [expr {$pin_side($orient) eq "west" ? $halo_pin : $halo_side}]
  set right [expr {$pin_side($orient) eq "east" ? $halo_pin : $halo_side}]
  lappend keepouts $inst [list \
    [expr {[$box xMin] - round($left * $dbu)}] [expr {[$box yMin] - round($halo_side * $dbu)}] \
    [expr {[$box xMax] + round($right * $dbu)}] [expr {[$box yMax] + round($halo_side * $dbu)}]]
  puts [format "macro %-28s %-16s %8.3f %8.3f %s, pins %s" [$inst getName] $master_name $x $y $orient $pin_side($orient)]
}

# no macro may enter another one's keep-out
foreach {inst keepout} $keepouts {
  lassign $keepout kx0 ky0 kx1 ky1
  foreach {other unused} $keepouts {
    set box [$other getBBox]
    if {$other ne $inst && [$box xMin] < $kx1 && [$box xMax] > $kx0 && [$box yMin] < $ky1 && [$box yMax] > $ky0} {
      error "floorplan.tcl: [$other getName] lies in the keep-out of [$inst getName]"
    }
  }
}

# cut the rows around each keep-out
set site_dbu [[[lindex [$block getRows] 0] getSite] getWidth]
foreach {inst keepout} $keepouts {
  lassign $keepout kx0 ky0 kx1 ky1
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMax] <= $ky0 || [$box yMin] >= $ky1 || [$box xMax] <= $kx0 || [$box xMin] >= $kx1} {
      continue
    }
    set name [$row getName]
    set site [$row getSite]
    set orient [$row getOrient]
    set row_x0 [$box xMin]
    set row_x1 [$box xMax]
    set row_y [$box yMin]
    odb::dbRow_destroy $row
    set west_sites [expr {($kx0 - $row_x0) / $site_dbu}]
    if {$west_sites > 0} {
      odb::dbRow_create $block ${name}_w $site $row_x0 $row_y $orient HORIZONTAL $west_sites $site_dbu
    }
    set east_start [expr {$row_x0 + int(ceil(double($kx1 - $row_x0) / $site_dbu)) * $site_dbu}]
    set east_sites [expr {($row_x1 - $east_start) / $site_dbu}]
    if {$east_sites > 0} {
      odb::dbRow_create $block ${name}_e $site $east_start $row_y $orient HORIZONTAL $east_sites $site_dbu
    }
  }
}

# no pins on the north, east or notch edges

proc port_names {args} {
  set names {}
  foreach pattern $args {
    foreach port [get_ports $pattern] {
      lappend names [get_full_name $port]
    }
  }
  if {[llength $names] == 0} {
    error "floorplan.tcl: no port matches $args"
  }
  return $names
}

proc edge_span {low high} {
  format "%.2f-%.2f" $low $high
}

# west: shard candidates on the open upper part of the west edge, above the
# query-vector macros, and bound updates just below them
set west_top [expr {$die_height - 2.0}]
set west_split [expr {$qvec_y + $store_height + $halo_side + 2.0}]
set west_low [expr {$west_split - 24.0}]
set_io_pin_constraint -region left:[edge_span $west_split $west_top] -pin_names [port_names cand_*]
set_io_pin_constraint -region left:[edge_span $west_low $west_split] -pin_names [port_names bnd_*]

# south, west to east: query load under the query-vector macros, results
# by the sorter, AXI toward the re-rank controller under the ID store,
# clock, reset and test in the middle, AHB by the register file
set query_end [expr {$qvec1_x + $store_width}]
set result_end [expr {$query_end + 14.0}]
set axi_end [expr {$node_x - $halo_pin}]
set misc_end [expr {$dist0_x + $tree_width}]
set ahb_end [expr {$die_width - 2.0}]
set_io_pin_constraint -region bottom:[edge_span 2.0 $query_end] -pin_names [port_names qry_*]
set_io_pin_constraint -region bottom:[edge_span $query_end $result_end] -pin_names [port_names res_*]
set_io_pin_constraint -region bottom:[edge_span $result_end $axi_end] -pin_names [port_names axi_*]
set_io_pin_constraint -region bottom:[edge_span $axi_end $misc_end] \
  -pin_names [port_names clk rst_n scan_en test_mode scan_in* scan_out*]
set_io_pin_constraint -region bottom:[edge_span $misc_end $ahb_end] \
  -pin_names [port_names hclk hresetn ahb_* irq]

place_pins -hor_layers {M4 M6} -ver_layers {M5 M7} -corner_avoidance 2 \
  -exclude top:* -exclude right:*

# The tap cell also ends every row piece, so the short rows beside the
# macros get taps and every cell stays within 30 um of one.
tapcell -distance 25 -tapcell_master $kit(tap_cell) -endcap_master $kit(tap_cell)

# supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid: rails on M1 and M2, sparse straps on M5 to M7 that carry the
# rails' current up by stacked vias, and the mesh on M8 and M9, which also
# holds the block pins. Pitches are sized for 3% drop per rail.
define_pdn_grid -name core -voltage_domains CORE -starts_with POWER -pins {M8 M9}
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 1.5
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 10.8 -offset 1.5
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.2 -pitch 21.6 -offset 3.0
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.2 -pitch 21.6 -offset 4.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.2 -pitch 21.6 -offset 4.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Default via arrays break the cut spacing rules above M6, so the cut
# pitch is given for M6 to M7 and for M8 to M9.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Macro grid: M5 straps across each macro's M4 supply pins, joined to the
# core grid's M6 straps above. It reaches 1 um past the macro, inside the
# 2 um keep-out, because a wider grid stops the core's M5 straps short of
# the first rail beside the macro, and that rail loses its vias up.
define_pdn_grid -name memories -voltage_domains CORE -macro -cells {fakeram7_64x256 fakeram_256x128} \
  -halo {1.0 1.0 1.0 1.0} -grid_over_boundary
add_pdn_stripe -grid memories -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 1.0
add_pdn_connect -grid memories -layers {M4 M5}
add_pdn_connect -grid memories -layers {M5 M6}

pdngen

foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning
}
