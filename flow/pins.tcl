# no pins on the north, east or notch edges

proc port_names {args} {
  set names {}
  foreach pattern $args {
    foreach port [get_ports $pattern] {
      lappend names [get_full_name $port]
    }
  }
  if {[llength $names] == 0} {
    error "pins.tcl: no port matches $args"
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
