# openroad -exit scripts/path_classes.tcl, with the flow's environment and
# CORR_DEF, CORR_SPEF (a routed layout and its extraction) and CLASS_OUT.
# Every failing setup endpoint of clk in the functional constraints is put
# into the first class whose start and end patterns it matches, and the
# classes are summed with their worst slack, logic depth, fanout and
# launch-to-capture clock skew.
set check path_classes
if {![info exists ::env(CLASS_OUT)]} {
  puts "path_classes: FAIL CLASS_OUT is not set"
  exit 1
}
source [file join [file dirname [file normalize [info script]]] read_routed.tcl]

# name, start pattern, end pattern (regular expressions on full pin names)
set classes {
  {ingress_ready      {}                         {^cand_ready$|^bnd_ready$}}
  {port_out           {}                         {^(qry|res|axi|bnd|cand)_}}
  {port_in            {^(qry|res|axi|bnd|cand)_} {}}
  {ingress_to_gate    {^u_ingress\.}             {/ENA$}}
  {ingress_to_bcast   {^u_ingress\.}             {^u_bcast\.}}
  {ingress_to_queue   {^u_ingress\.}             {^u_queue\.}}
  {ingress_other      {^u_ingress\.}             {}}
  {memory_read        {^u_(insert|vid|qvec)\.u_\w+\.u_macro/} {}}
  {clock_gate_enable  {}                         {/ENA$}}
  {dot_product        {^u_dot\.}                 {}}
  {dot_input          {}                         {^u_dot\.}}
  {insertion_engine   {^u_insert\.}              {}}
  {sorter             {}                         {^u_sorter\.}}
  {rerank             {}                         {^u_rerank\.}}
  {broadcaster        {}                         {^u_bcast\.}}
  {queue              {}                         {^u_queue\.}}
  {other              {}                         {}}
}

proc class_of {start end} {
  foreach entry $::classes {
    lassign $entry name from to
    if {($from eq "" || [regexp $from $start]) && ($to eq "" || [regexp $to $end])} {
      return $name
    }
  }
}

proc fanout_of {pin} {
  set net [[sta::sta_to_db_pin $pin] getNet]
  if {$net eq "NULL"} {
    return 0
  }
  expr {[llength [$net getITerms]] + [llength [$net getBTerms]] - 1}
}

set ends [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 \
  -slack_max 0 -sort_by_slack]
set summary [dict create]
set count [dict create]
set out [open $::env(CLASS_OUT) w]
puts $out "class\tslack_ps\tdepth\tfanout\tskew_ps\tstartpoint\tendpoint"
set rows 0
set found {}
foreach path_end $ends {
  if {[$path_end check_role] eq "recovery" || [get_name [$path_end target_clk]] ne "clk"} {
    continue
  }
  set end [get_full_name [$path_end pin]]
  set start [get_full_name [get_property $path_end startpoint]]
  set depth 0
  set fanout 0
  set pins [[$path_end path] pins]
  foreach pin $pins {
    if {[$pin is_top_level_port] || [sta::pin_direction $pin] ne "output"} {
      continue
    }
    set cell [[$pin instance] liberty_cell]
    if {$cell ne "NULL" && ![$cell is_buffer] && ![$cell is_inverter]} {
      incr depth
    }
    set fanout [expr {max($fanout, [fanout_of $pin])}]
  }
  # Skew is the capture clock's arrival at the end less the launch clock's
  # at the start, and it is not given for a port. The pins run from the end
  # back through the clock tree, so the launching register's clock pin
  # stands just behind its output. Its arrival is read after the loop,
  # because reading it here runs the timer again, which frees the path ends.
  set launch ""
  set at [lsearch -exact [lmap pin $pins { get_full_name $pin }] $start]
  if {$at >= 0 && $at + 1 < [llength $pins] && ![[lindex $pins $at] is_top_level_port] && ![$path_end is_output_delay]} {
    set launch [lindex $pins [expr {$at + 1}]]
  }
  lappend found [list [class_of $start $end] [expr {[$path_end slack] * 1e12}] $depth $fanout \
    $launch [expr {[$path_end target_clk_delay] * 1e12}] $start $end]
}
foreach row $found {
  lassign $row name slack depth fanout launch capture start end
  set skew [expr {$launch eq "" ? "-" : [format %.1f [expr {$capture - [get_property $launch arrival_max_rise]}]]}]
  puts $out [format "%s\t%.1f\t%d\t%d\t%s\t%s\t%s" $name $slack $depth $fanout $skew $start $end]
  incr rows

  # the class's count, worst slack with its skew, depth and fanout
  set slack [format %.1f $slack]
  if {![dict exists $summary $name]} {
    dict set summary $name [dict create worst $slack skew $skew depth 0 fanout 0]
  }
  if {$slack < [dict get $summary $name worst]} {
    dict set summary $name worst $slack
    dict set summary $name skew $skew
  }
  dict incr count $name
  dict set summary $name depth [expr {max($depth, [dict get $summary $name depth])}]
  dict set summary $name fanout [expr {max($fanout, [dict get $summary $name fanout])}]
}
close $out

# one line a class, in the order of the list
foreach entry $classes {
  set name [lindex $entry 0]
  if {[dict exists $summary $name]} {
    puts [format "path_classes: %-18s %5d endpoints, worst %7.1f ps, depth %2d, fanout %3d, skew at the worst %s ps" \
      $name [dict get $count $name] [dict get $summary $name worst] [dict get $summary $name depth] \
      [dict get $summary $name fanout] [dict get $summary $name skew]]
  }
}
report_checks -path_delay max -to [get_clocks clk] -format full_clock_expanded -digits 1 > $::env(CLASS_OUT).worst.rpt
puts "path_classes: REPORT $rows failing clk endpoints written to $::env(CLASS_OUT)"
