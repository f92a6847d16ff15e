set top tka_top

# outline, fixed at RTL freeze: 256.5 x 171 um, 3:2
set die_width 256.5
set die_height 171

# L-shaped die, the packet buffer takes the northeast quarter
set notch_x [expr {$die_width / 2.0}]
set notch_y [expr {$die_height / 2.0}]
set die_outline [list 0 0 $die_width 0 $die_width $notch_y $notch_x $notch_y $notch_x $die_height 0 $die_height]

# the core follows the L one margin inside, on the site and row grid
set site_width 0.054
set row_height 0.27
set core_margin 1.08
set core_x0 $core_margin
set core_y0 $core_margin
set core_x1 [expr {$core_x0 + floor(($die_width - 2 * $core_margin) / $site_width) * $site_width}]
set core_y1 [expr {$core_y0 + floor(($die_height - 2 * $core_margin) / $row_height) * $row_height}]
set core_notch_x [expr {$core_x0 + floor(($notch_x - 2 * $core_margin) / $site_width) * $site_width}]
set core_notch_y [expr {$core_y0 + floor(($notch_y - 2 * $core_margin) / $row_height) * $row_height}]
set core_outline [list $core_x0 $core_y0 $core_x1 $core_y0 $core_x1 $core_notch_y \
  $core_notch_x $core_notch_y $core_notch_x $core_y1 $core_x0 $core_y1]

# halos: 6 um on the pin edge of a macro, 2 um on the other three
set halo_pin 6.0
set halo_side 2.0

# Utilization on the L is cell and tap area over the core less the macros'
# keep-outs. The placer's target density sits above it.
set utilization_target 0.52
set utilization_band {0.47 0.58}
set placement_density 0.62

# pin sides: these on the west edge, every other port on the south edge
set west_ports {cand_* bnd_*}

# interface groups of the ports, as the constraints give them budgets
set interface_groups {
  west {cand_* bnd_*}
  query {qry_* res_*}
  axi {axi_*}
  ahb {ahb_* hresetn irq}
  test {scan_* test_mode}
  reset {rst_n}
}

# signals on M1 to M7, supplies on M8 and M9 above them
set signal_layers {M1 M2 M3 M4 M5 M6 M7}

# scan: chains 0 to 14 on clk and chain 15 on hclk, whose registers are
# few, so only the clk chains can be balanced
set scan_enable_port scan_en
set scan_chain_plan {clk {0 1 2 3 4 5 6 7 8 9 10 11 12 13 14} hclk {15}}
set synchronizer_first_stage *stage1_q*
# scan chains are reordered by clock leaf after the tree, latest first
# within each run of this many leaves along the chain's walk
set scan_leaf_window 4

# macro power for the drop estimate, in watts, as the specification takes it
set macro_power [dict create fakeram_256x128 0.003 fakeram7_64x256 0.002]

# Setup guard bands by stage, in ps, taken as the margin of each stage's
# setup repair (synthesis takes its own from block.mk). Each is the largest
# 90% point of the stage's slack less the routed slack over the 200 worst
# endpoints, on layouts built without bands, rounded up to 5 ps and never
# below 0. Over runs r12c, r13b, r13d and r13f the largest points were
# +39.2 ps at placement (r13b), +14.0 ps after the clock tree (r13f) and
# -0.2 ps at global route (r13f).
set guard_band_placement 40
set guard_band_cts 15
set guard_band_groute 0

# Every memory path keeps this much slack, setup at SS and hold at FF.
# The memories have only a typical view, derated by 10%. The setup margin
# allows their SS access to be another 20% slower (about 45 ps).
set memory_setup_margin 50.0
set memory_hold_margin 10.0

# signal nets shorter than this, in um of pin span, are routed on M2 to M5
set short_net_span 30.0
set short_net_layers {M2 M5}

# Hold is repaired 15 ps above zero at the clock tree and at global route,
# and the ECO stage repairs the routed layout to 11.5 ps, so that the block
# keeps at least 10 ps at FF for the hold that flat timing of a chip reads
# worse than the block alone.
set hold_margin 15

# Recovery on the routed layout, timed on sign-off's extraction. An SLVT
# cell with this much setup slack through it is tried in LVT, and a batch
# of such swaps stands only while setup keeps the floor, or the routed
# layout's own setup where that is lower. A cell with as much slack and no
# more than four loads is tried at the smallest size of its kind in the
# same way. A hold buffer goes where its path keeps the ECO stage's hold
# margin without it, plus a guard for the wire that routing its net again
# changes.
set recover_lvt_slack 40.0
set recover_size_slack 40.0
set recover_size_fanout 4
set recover_setup_floor 10.0
set recover_hold_margin 10.5
set recover_hold_guard 1.5

# The memories' paths keep their margin in recovery with this guard for the
# routes that recovery lays again. The new routes of the first pass took
# them 2.9 ps below its floor on run r18a (no guard) and 5.5 ps below on
# r18b (a guard of 5 ps).
set recover_memory_guard 10.0

# The tree builder sizes the clock gates, all ICGx4 after synthesis. On
# two placements of one netlist it took 60 and 217 gates to the double
# cells ICGx8DC (0.70 um2 against 0.31 for an ICGx4), 62 um2 apart (runs
# r16a and r16c), although a gate drives one bank of 8 to 31 registers or
# a few leaf buffers. The double cells are barred in every stage, so a
# gate that needs more drive gets a buffer below it.
set block_dont_use {ICGx4DC_* ICGx8DC_*}

# Spare cells for metal-only fixes: a cluster among the cells of every 22 um
# square that holds any of them at global placement, and a second cluster
# where a square holds 200 or more cells of the control logic. A square
# with few cells at that point can still take repair buffers later, so it
# gets a cluster too: run r18c, which skipped squares of fewer than 12
# cells, left a repair buffer 28.6 um from its nearest cluster in a square
# that had held one cell. The library has no
# multiplexer cell, so AO22 with a spare inverter stands in, and a second
# inverter stays for plain inversion. A cluster of 13 cells, two of them
# flip-flops, is a little smaller than 13 average cells of the block, so
# the spares' share by area is about 0.93 times their share by count. Run
# r16a, with a second cluster at 150 control cells, had 79 clusters, 1.96%
# by count and 1.83% by area; at 200 about 73 clusters give about 1.8% and
# 1.7%.
set spare_pitch 22.0
set spare_cluster {
  INVx2_ASAP7_75t_R 2 BUFx2_ASAP7_75t_R 1 NAND2x1_ASAP7_75t_R 1 NOR2x1_ASAP7_75t_R 1
  AOI21x1_ASAP7_75t_R 1 OAI21x1_ASAP7_75t_R 1 AOI22x1_ASAP7_75t_R 1 OAI22x1_ASAP7_75t_R 1
  XOR2x1_ASAP7_75t_R 1 AO22x1_ASAP7_75t_R 1 SDFHx1_ASAP7_75t_R 2
}
set spare_cluster_width 6.0
set spare_control_units {u_regs u_bcast u_ingress u_rerank}
set spare_square_cells 1
set spare_control_cells 200
set spare_clock_port clk
set spare_clock_pin CLK
set spare_tie_fanout 12
