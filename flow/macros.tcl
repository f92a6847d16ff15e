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
    error "macros.tcl: [llength $found] instances of $master_name match $pattern"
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
  error "macros.tcl: the netlist holds $macro_count macros, the floorplan places 7"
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
      error "macros.tcl: [$other getName] lies in the keep-out of [$inst getName]"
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
