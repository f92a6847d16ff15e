set flow_dir [file dirname [file normalize [info script]]]
source [file join $flow_dir setup.tcl]
source [file join $flow_dir timing_reports.tcl]
source [file join $flow_dir .. tools router.tcl]
source [file join $flow_dir .. tools repair.tcl]
read_db $design_dir/recover.odb
source [file join $flow_dir wire_rc.tcl]
set_dont_use $kit(dont_use)

set block [ord::get_db_block]
set report_dir $design_dir/reports
file mkdir $report_dir

# cells as routed, by name and master
proc cell_masters {block} {
  set cells [dict create]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ni {CORE_WELLTAP CORE_SPACER}} {
      dict set cells [$inst getName] [$master getName]
    }
  }
  return $cells
}
set before [cell_masters $block]

# The recovered layout comes with sign-off's extraction (ECO_SPEF). After a
# repair or an edit the layout is extracted again as sign-off extracts it,
# by scripts/extract.tcl in the open tool (ECO_EXTRACT). The layout tool's
# own extraction reads 8% more capacitance on the same wires, and about
# 11 ps less setup at SS on the Release 1.3 layout.
foreach corner $corners {
  read_spef -corner $corner $::env(ECO_SPEF)
}

# The constraints follow the parasitics, so that the port budgets take the
# mean clock arrival on the extracted wires, as sign-off does.
set ::clock_tree_built 1
read_constraints $sdc_file
set_propagated_clock [all_clocks]

proc extract {} {
  global corners design_dir flow_dir
  write_def $design_dir/eco.def
  file mkdir $design_dir/logs
  exec env CORR_DEF=$design_dir/eco.def CORR_SPEF=$design_dir/eco.spef {*}$::env(ECO_EXTRACT) \
    [file join $flow_dir .. scripts extract.tcl] > $design_dir/logs/eco_extract.log 2>@1
  foreach corner $corners {
    read_spef -corner $corner $design_dir/eco.spef
  }
}

# misses on extracted wires: setup at the slow corner, hold at the fast
proc misses {} {
  global corners
  set slow [lindex $corners 0]
  set fast [lindex $corners end]
  dict create \
    setup_ps [format %.1f [worst_slack -max -corner $slow]] \
    hold_ps [format %.1f [worst_slack -min -corner $fast]] \
    slew [sta::max_slew_violation_count] \
    capacitance [sta::max_capacitance_violation_count] \
    fanout [sta::max_fanout_violation_count]
}
proc missed {figures} {
  global eco_setup_margin eco_hold_margin
  expr {[dict get $figures setup_ps] < $eco_setup_margin || [dict get $figures hold_ps] < $eco_hold_margin
    || [dict get $figures slew] > 0 || [dict get $figures capacitance] > 0 || [dict get $figures fanout] > 0}
}

set found [misses]
puts "eco: routed layout $found"
write_timing_reports eco_before

# Metal-only edits move a pin to another net, which is made when it is
# new. Spare cells and tie nets are don't-touch, so that state is lifted
# for the change and set back after it. Incremental global routing starts
# ahead of the first edit, because it routes only the nets that it sees
# change.
set eco_nets {}
set eco_edits {}
proc eco_connect {inst_name pin_name net_name} {
  global block kit eco_nets eco_edits
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL" || [$inst findITerm $pin_name] eq "NULL"} {
    error "eco.tcl: no pin $inst_name/$pin_name"
  }
  if {[llength $eco_nets] == 0} {
    set_routing_layers -signal [join $kit(signal_layers) -] -clock [join $kit(clock_layers) -]
    global_route -start_incremental
  }
  set iterm [$inst findITerm $pin_name]
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $net_name]
  }
  set inst_kept [$inst isDoNotTouch]
  set net_kept [$net isDoNotTouch]
  $inst setDoNotTouch 0
  $net setDoNotTouch 0
  set old [$iterm getNet]
  set old_name open
  if {$old ne "NULL"} {
    set old_name [$old getName]
    set old_kept [$old isDoNotTouch]
    $old setDoNotTouch 0
    $iterm disconnect
    $old setDoNotTouch $old_kept
    lappend eco_nets $old_name
  }
  $iterm connect $net
  $net setDoNotTouch $net_kept
  $inst setDoNotTouch $inst_kept
  lappend eco_nets $net_name
  lappend eco_edits "connected $inst_name/$pin_name from $old_name to $net_name"
}

# the block's margins and edits, or an ECO file named in ECO_FILE
set eco_file [expr {[info exists ::env(ECO_FILE)] ? $::env(ECO_FILE) : [file join $block_dir eco.tcl]}]
source $eco_file
set eco_nets [lsort -unique $eco_nets]

# A metal-only edit is routed again on its own nets, and nothing is
# repaired, since that could add, resize or move a cell. The decap cells
# stay, so the base layers are those of the routed layout.
if {[llength $eco_nets] > 0} {
  foreach name $eco_nets {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental
  detailed_route {*}$detailed_route_options -output_drc $report_dir/eco_drc.rpt -verbose 1
  extract
  set found [misses]
  puts "eco: metal-only edit on [llength $eco_nets] nets, extracted again, $found"
}

# Repair, then route again what it changed. The decap cells give way to
# new cells and take the gaps again before routing.
if {[llength $eco_nets] == 0 && [missed $found]} {
  remove_fillers
  global_route -start_incremental
  repair_limits
  repair_timing -setup -setup_margin $eco_setup_margin
  repair_limits
  repair_hold -hold_margin $eco_hold_margin {*}$hold_missed_only
  detailed_placement
  filler_placement -prefix DECAP_ [gap_cells]
  check_placement
  global_connect
  global_route -end_incremental
  set_routing_layers -signal [join $kit(signal_layers) -] -clock [join $kit(clock_layers) -]
  detailed_route {*}$detailed_route_options -output_drc $report_dir/eco_drc.rpt -verbose 1
  extract
  set found [misses]
  puts "eco: repaired layout, extracted again, $found"
}

# what the repair changed, cell by cell
set after [cell_masters $block]
set out [open $report_dir/eco_changes.txt w]
set changes 0
dict for {name master} $after {
  if {![dict exists $before $name]} {
    puts $out "added $name $master"
    incr changes
  } elseif {[dict get $before $name] ne $master} {
    puts $out "resized $name [dict get $before $name] $master"
    incr changes
  }
}
dict for {name master} $before {
  if {![dict exists $after $name]} {
    puts $out "removed $name $master"
    incr changes
  }
}
foreach edit $eco_edits {
  puts $out $edit
}
if {$changes == 0 && [llength $eco_edits] == 0} {
  puts $out "no change"
}
close $out
puts "eco: $changes cells added, removed or resized"
if {[llength $eco_edits] > 0} {
  puts "eco: [llength $eco_edits] pins connected anew"
  if {$changes > 0} {
    error "eco.tcl: the metal-only edit changed $changes cells"
  }
}
if {[missed $found]} {
  puts "eco: misses remain after the [expr {[llength $eco_edits] > 0 ? "edit" : "repair"}]"
}

write_db $design_dir/eco.odb
write_timing_reports eco
