# openroad -exit scripts/power_split.tcl, with the flow's environment,
# CORNER, CORR_DEF, CORR_SPEF, POWER_ACTIVITY, POWER_OUT, POWER_SIGNOFF and
# optionally POWER_LIMIT_PCT
set check power_split
proc fail {message} {
  puts "$::check: FAIL $message"
  exit 1
}
foreach name {CORNER POWER_ACTIVITY POWER_OUT POWER_SIGNOFF} {
  if {![info exists ::env($name)]} {
    fail "$name is not set"
  }
}

# activity file and scope, checked before the long read of the layout
lassign $::env(POWER_ACTIVITY) activity_file activity_scope
if {$activity_file eq "" || $activity_scope eq ""} {
  fail "POWER_ACTIVITY must give the activity file and its scope"
}
if {![file isfile $activity_file] || [file size $activity_file] == 0} {
  fail "activity file $activity_file is missing or empty"
}

# The simulator writes the bench's package as a second top instance, which
# the timer's reader stops at, so a copy with only the scope's top instance
# is read instead. Inside cell models it also writes unnamed primitives as
# instances named with a leading $, which no netlist holds and on which
# the reader stops too (the kit's models of ICGx1 to ICGx5), so those
# instances are left out of the copy.
set top_scope [lindex [split $activity_scope /] 0]
set source_channel [open $activity_file r]
set copy_channel [file tempfile activity_copy power_split.saif]
set depth 0
set keep 1
set kept 0
set skip_below -1
set unnamed 0
while {[gets $source_channel line] >= 0} {
  if {$depth == 1} {
    set keep 1
    if {[regexp {^\s*\(INSTANCE\s+(\S+)} $line -> name]} {
      set keep [expr {$name eq $top_scope}]
      incr kept $keep
    }
  }
  if {$skip_below < 0 && [regexp {^\s*\(INSTANCE\s+\$} $line]} {
    set skip_below $depth
    incr unnamed
  }
  if {$keep && $skip_below < 0} {
    puts $copy_channel $line
  }
  incr depth [expr {[string length [string map {) {}} $line]] - [string length [string map {( {}} $line]]}]
  if {$skip_below >= 0 && $depth <= $skip_below} {
    set skip_below -1
  }
}
close $source_channel
close $copy_channel
if {$kept != 1} {
  file delete $activity_copy
  fail "no top instance $top_scope in activity file $activity_file"
}
puts "$check: $unnamed unnamed primitive instances of cell models left out of the activity"

# sign-off's own figures for the same layout, in mW
set signoff_file $::env(POWER_SIGNOFF)
if {![file readable $signoff_file]} {
  fail "no sign-off report $signoff_file"
}
set channel [open $signoff_file r]
set text [read $channel]
close $channel
set signoff [dict create]
foreach key {power macro_power clock_power sequential_power combinational_power} {
  if {![regexp "\"${key}_mw\":\\s*(\[-+0-9.eE\]+)" $text -> value]} {
    fail "no ${key}_mw in $signoff_file"
  }
  dict set signoff $key $value
}
set signoff_cells [expr {[dict get $signoff power] - [dict get $signoff macro_power]}]
set limit_pct [expr {[info exists ::env(POWER_LIMIT_PCT)] ? $::env(POWER_LIMIT_PCT) : 5.0}]

set started [clock seconds]
source [file join [file dirname [file normalize [info script]]] read_routed.tcl]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# cell classes
set registers [dict create]
foreach cell [all_registers -cells] {
  dict set registers [[sta::sta_to_db_inst $cell] getName] 1
}

proc drives_clock_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
        return 1
      }
    }
  }
  return 0
}

proc cell_class {inst} {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {[[$inst getMaster] isBlock] || [string match fakeram* $master]} {
    return macros
  }
  if {[string match spare_* $name] || [string match TIE* $master]} {
    return spares_ties
  }
  if {[string match hold* $name]} {
    return hold_buffers
  }
  if {[string match ICG* $master]} {
    return clock_gates
  }
  if {[string match clkbuf_* $name] || ([regexp {^(BUF|INV|CKINV)} $master] && [drives_clock_net $inst])} {
    return clock_buffers
  }
  if {[dict exists $::registers $name]} {
    return registers
  }
  return logic
}

set classes {clock_buffers clock_gates registers hold_buffers spares_ties logic macros}
foreach class $classes {
  set members($class) {}
}
set physical [dict create]
set flavour_cells [dict create R 0 L 0 SL 0]
set flavour_of [dict create]
foreach inst [sta::network_leaf_instances] {
  set db_inst [sta::sta_to_db_inst $inst]
  set class [cell_class $db_inst]
  lappend members($class) $inst
  set master [[$db_inst getMaster] getName]
  if {[regexp {^(DECAP|FILLER|TAPCELL)} $master]} {
    dict set physical $inst 1
  }
  if {$class ne "macros"} {
    if {![regexp {_75t_(R|L|SL)$} $master -> flavour]} {
      fail "no threshold flavour in master $master of [$db_inst getName]"
    }
    dict incr flavour_cells $flavour
    dict set flavour_of $inst $flavour
  }
}
if {[llength $members(registers)] == 0 || [llength $members(clock_buffers)] == 0} {
  fail "no register or no clock buffer found"
}

# Forces the timing update, so that each clock pin knows its clock
# before the first power figure is asked for.
report_worst_slack -max -digits 1

# Clocks alone. Every pin outside the clock network is held at activity 0,
# so a register's internal power is that of its clock pin. This must be the
# first power evaluation of the run: with a global activity the timer
# takes each clock pin from its clock's definition only where it has not
# yet stored a propagated activity, and it stores none while the global
# activity stands.
set_power_activity -global -activity 0 -duty 0.5
set scene [sta::cmd_scene]
set clock_rates {}
foreach clock [all_clocks] {
  lappend clock_rates [get_name $clock] [expr {2.0 / [$clock period]}]
}
set register_clock_pins [dict create]
set used [dict create]
foreach pin [all_registers -clock_pins] {
  set inst [$pin instance]
  if {[cell_class [sta::sta_to_db_inst $inst]] ne "registers"} {
    continue
  }
  lassign [get_property $pin activity] density duty origin
  if {$density <= 0.0} {
    fail "clock pin [get_full_name $pin] has no clock activity without the activity file"
  }
  dict set register_clock_pins $inst [list $pin $density]
  dict incr used [list [format %.3f [expr {1e-9 * $density}]] [format %.2f $duty] $origin]
}
set clock_only [dict create]
set alone_internal [dict create]
foreach class $classes {
  set sums {0.0 0.0 0.0}
  foreach inst $members($class) {
    lassign [sta::instance_power $inst $scene] internal switching leakage
    if {$class eq "registers"} {
      dict set alone_internal $inst $internal
    }
    set sums [list [expr {[lindex $sums 0] + $internal}] [expr {[lindex $sums 1] + $switching}] \
      [expr {[lindex $sums 2] + $leakage}]]
  }
  dict set clock_only $class $sums
}

# the workload's activity
unset_power_activity -global
read_saif -scope $activity_scope $activity_copy
file delete $activity_copy
utl::teeStringBegin
report_activity_annotation
set annotation [utl::teeStringEnd]
set annotated 0
set pins 0
foreach {line origin count} [regexp -all -inline -line {^(vcd|saif|input|unannotated) +([0-9]+)$} $annotation] {
  if {$origin in {vcd saif}} {
    incr annotated $count
  }
  incr pins $count
}
if {$annotated == 0} {
  fail "no pin annotated from $activity_file at scope $activity_scope"
}

set power [dict create]
set flavour_leakage [dict create R 0.0 L 0.0 SL 0.0]
set physical_power 0.0
foreach class $classes {
  set sums {0.0 0.0 0.0}
  foreach inst $members($class) {
    lassign [sta::instance_power $inst $scene] internal switching leakage
    set sums [list [expr {[lindex $sums 0] + $internal}] [expr {[lindex $sums 1] + $switching}] \
      [expr {[lindex $sums 2] + $leakage}]]
    if {[dict exists $physical $inst]} {
      set physical_power [expr {$physical_power + $internal + $switching + $leakage}]
    }
    if {$class ne "macros"} {
      dict set flavour_leakage [dict get $flavour_of $inst] \
        [expr {[dict get $flavour_leakage [dict get $flavour_of $inst]] + $leakage}]
    }
  }
  dict set power $class $sums
}

# the timer's own groups, as sign-off reports them
utl::teeStringBegin
report_power
set groups_text [utl::teeStringEnd]
set groups [dict create]
foreach group {Sequential Combinational Clock Macro Total} {
  if {![regexp -line "^$group +(\\S+) +(\\S+) +(\\S+) +(\\S+)" $groups_text -> internal switching leakage total]} {
    fail "no $group line in the timer's power report"
  }
  dict set groups $group [expr {1e3 * $total}]
}

# A register's internal power with its data idle grows with the toggle
# rate of its clock pin, so each register's clocks-alone figure is scaled
# to the rate that its pin has in the workload. Unscaled, it would count
# every gated clock as running on each cycle.
set clock_pin_share 0.0
set clock_pin_ratio [dict create]
dict for {inst entry} $register_clock_pins {
  lassign $entry pin defined
  set ratio [expr {[lindex [get_property $pin activity] 0] / $defined}]
  set clock_pin_share [expr {$clock_pin_share + $ratio * [dict get $alone_internal $inst]}]
  dict set clock_pin_ratio [[sta::sta_to_db_inst $inst] getName] $ratio
}
if {[dict size $clock_pin_ratio] != [llength $members(registers)]} {
  fail "[dict size $clock_pin_ratio] register clock pins for [llength $members(registers)] registers"
}
lassign [dict get $power registers] internal switching leakage
set rows {}
foreach class {clock_buffers clock_gates} {
  lappend rows [list $class [llength $members($class)] {*}[dict get $power $class]]
}
lappend rows [list register_clock_pins [llength $members(registers)] $clock_pin_share 0.0 0.0]
lappend rows [list registers_rest [llength $members(registers)] [expr {$internal - $clock_pin_share}] $switching $leakage]
foreach class {hold_buffers spares_ties logic} {
  lappend rows [list $class [llength $members($class)] {*}[dict get $power $class]]
}
set totals {0.0 0.0 0.0}
set cells 0
foreach row $rows {
  lassign $row class count internal switching leakage
  if {$class ne "registers_rest"} {
    incr cells $count
  }
  set totals [list [expr {[lindex $totals 0] + $internal}] [expr {[lindex $totals 1] + $switching}] \
    [expr {[lindex $totals 2] + $leakage}]]
}
set cells_total [expr {1e3 * ([lindex $totals 0] + [lindex $totals 1] + [lindex $totals 2])}]
lassign [dict get $power macros] macro_internal macro_switching macro_leakage
set macro_total [expr {1e3 * ($macro_internal + $macro_switching + $macro_leakage)}]

proc mw {value} {
  format %.3f [expr {1e3 * $value}]
}

proc power_row {label count internal switching leakage} {
  format "%-20s %6d %8s %8s %8s %8s" $label $count [mw $internal] [mw $switching] [mw $leakage] \
    [mw [expr {$internal + $switching + $leakage}]]
}

# Clock gating. The tree is followed from each clock port through buffers
# and inverters, and a register belongs to the nearest gate above it.
set gates [dict create]
set bits [dict create]
set other_sinks [dict create]
set spare_flops [dict create]
proc centre {inst} {
  set box [$inst getBBox]
  list [expr {0.5 * ([$box xMin] + [$box xMax]) / $::dbu}] [expr {0.5 * ([$box yMin] + [$box yMax]) / $::dbu}]
}

proc unit_of {name} {
  if {[regexp {^([^./\\]+)[./\\]} $name -> unit]} {
    return $unit
  }
  return top
}

set stack {}
foreach clock [all_clocks] {
  foreach source [$clock sources] {
    set bterm [$block findBTerm [get_full_name $source]]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
      fail "no net on clock port [get_full_name $source]"
    }
    lappend stack [list [$bterm getNet] "" [get_name $clock]]
  }
}
set visited [dict create]
while {[llength $stack] > 0} {
  lassign [lindex $stack end] net gate clock
  set stack [lrange $stack 0 end-1]
  if {[dict exists $visited [$net getName]]} {
    continue
  }
  dict set visited [$net getName] 1
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    set class [cell_class $inst]
    if {$class eq "clock_gates" && $pin eq "CLK"} {
      set gated [$inst findITerm GCLK]
      dict set gates $name [dict create master $master clock $clock parent $gate bits {} nested 0]
      if {$gate ne ""} {
        dict set gates $gate nested [expr {[dict get $gates $gate nested] + 1}]
      }
      if {$gated ne "NULL" && [$gated getNet] ne "NULL"} {
        lappend stack [list [$gated getNet] $name $clock]
      }
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master] || [string match clkbuf_* $name]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend stack [list [$output getNet] $gate $clock]
        }
      }
    } elseif {$class eq "registers" && $pin eq "CLK"} {
      lassign [centre $inst] x y
      dict set bits $name [list $gate $clock [unit_of $name] $x $y]
      if {$gate ne ""} {
        dict set gates $gate bits [linsert [dict get $gates $gate bits] end $name]
      }
    } elseif {$class eq "spares_ties" && $pin eq "CLK"} {
      dict set spare_flops $name $gate
    } elseif {$class ne "macros"} {
      dict set other_sinks "$name/$pin" $master
    }
  }
}
set unreached 0
foreach inst $members(registers) {
  if {![dict exists $bits [[sta::sta_to_db_inst $inst] getName]]} {
    incr unreached
  }
}
if {[dict size $bits] == 0} {
  fail "no register reached from a clock port"
}

# per gate: fanout in bits, unit by most bits, spread
set bins {1 1 2 3 4 7 8 15 16 31 32 63 64 1000000}
set histogram [dict create]
set unit_gates [dict create]
set unit_gated [dict create]
set unit_ungated [dict create]
set gate_rows {}
dict for {name entry} $gates {
  set members_of_gate [dict get $entry bits]
  set fanout [llength $members_of_gate]
  foreach {low high} $bins {
    if {$fanout >= $low && $fanout <= $high} {
      dict incr histogram $low
    }
  }
  lassign [centre [$block findInst $name]] gate_x gate_y
  set units [dict create]
  set sum_x 0.0
  set sum_y 0.0
  foreach bit $members_of_gate {
    lassign [dict get $bits $bit] - - unit x y
    dict incr units $unit
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set unit none
  set centroid 0.0
  set farthest 0.0
  if {$fanout > 0} {
    set unit [lindex [lsort -stride 2 -index 1 -integer -decreasing $units] 0]
    set centroid [expr {abs($sum_x / $fanout - $gate_x) + abs($sum_y / $fanout - $gate_y)}]
    foreach bit $members_of_gate {
      lassign [dict get $bits $bit] - - - x y
      set farthest [expr {max($farthest, abs($x - $gate_x) + abs($y - $gate_y))}]
    }
  }
  dict incr unit_gates $unit
  lappend gate_rows [list $name [dict get $entry master] $unit [dict get $entry clock] $fanout \
    [dict get $entry nested] [dict size $units] $gate_x $gate_y $centroid $farthest]
}
set ratio_sums {gated 0.0 ungated 0.0}
dict for {name entry} $bits {
  lassign $entry gate clock unit
  set kind [expr {$gate eq "" ? "ungated" : "gated"}]
  dict incr unit_$kind $unit
  dict set ratio_sums $kind [expr {[dict get $ratio_sums $kind] + [dict get $clock_pin_ratio $name]}]
}
set gated_bits [tcl::mathop::+ 0 {*}[dict values $unit_gated]]
set ungated_bits [tcl::mathop::+ 0 {*}[dict values $unit_ungated]]
set gate_rows [lsort -real -decreasing -index 10 $gate_rows]
set units [lsort -unique [concat [dict keys $unit_gates] [dict keys $unit_gated] [dict keys $unit_ungated]]]

proc count_of {dictionary key} {
  expr {[dict exists $dictionary $key] ? [dict get $dictionary $key] : 0}
}

# full tables
set out [open $::env(POWER_OUT) w]
puts $out "class\tcells\tinternal_mw\tswitching_mw\tleakage_mw\ttotal_mw\tclocks_alone_total_mw"
foreach row $rows {
  lassign $row class count internal switching leakage
  set alone ""
  if {$class eq "register_clock_pins"} {
    set alone [mw [lindex [dict get $clock_only registers] 0]]
  } elseif {[dict exists $clock_only $class]} {
    set alone [mw [tcl::mathop::+ {*}[dict get $clock_only $class]]]
  }
  puts $out [join [list $class $count [mw $internal] [mw $switching] [mw $leakage] \
    [mw [expr {$internal + $switching + $leakage}]] $alone] \t]
}
puts $out [join [list standard_cells $cells {*}[lmap value $totals {mw $value}] [format %.3f $cells_total] ""] \t]
puts $out [join [list macros [llength $members(macros)] [mw $macro_internal] [mw $macro_switching] \
  [mw $macro_leakage] [format %.3f $macro_total] ""] \t]
puts $out ""
puts $out "flavour\tcells\tleakage_mw"
foreach flavour {R L SL} {
  puts $out [join [list $flavour [dict get $flavour_cells $flavour] [mw [dict get $flavour_leakage $flavour]]] \t]
}
puts $out ""
puts $out "group\ttimer_mw\tsignoff_mw"
foreach {group key} {Clock clock_power Sequential sequential_power Combinational combinational_power Macro macro_power Total power} {
  puts $out [join [list $group [format %.3f [dict get $groups $group]] [dict get $signoff $key]] \t]
}
puts $out ""
puts $out "unit\tgates\tgated_bits\tungated_bits"
foreach unit $units {
  puts $out [join [list $unit [count_of $unit_gates $unit] [count_of $unit_gated $unit] [count_of $unit_ungated $unit]] \t]
}
puts $out ""
puts $out "gate\tmaster\tunit\tclock\tbits\tnested_gates\tunits\tx_um\ty_um\tcentroid_um\tfarthest_um"
foreach row $gate_rows {
  lassign $row name master unit clock fanout nested unit_count x y centroid farthest
  puts $out [join [list $name $master $unit $clock $fanout $nested $unit_count \
    [format %.2f $x] [format %.2f $y] [format %.2f $centroid] [format %.2f $farthest]] \t]
}
puts $out ""
puts $out "ungated_register\tunit\tclock"
dict for {name entry} $bits {
  lassign $entry gate clock unit
  if {$gate eq ""} {
    puts $out [join [list $name $unit $clock] \t]
  }
}
close $out

# summary
puts [format "%s: %s corner, activity of %s at %s on %d of %d pins (%.1f%%)" $check $::env(CORNER) \
  [file tail $activity_file] $activity_scope $annotated $pins [expr {100.0 * $annotated / $pins}]]
puts [format "%s: %-20s %6s %8s %8s %8s %8s" $check class cells internal switch leakage "total mW"]
foreach row $rows {
  puts "$check: [power_row {*}$row]"
}
puts "$check: [power_row standard_cells $cells {*}$totals]"
puts "$check: [power_row macros [llength $members(macros)] $macro_internal $macro_switching $macro_leakage]"
puts "$check: register_clock_pins is the registers' internal power in a second evaluation without the activity file,"
puts "$check:   every pin outside the clock network at activity 0 and every clock pin at its clock's own rate,"
puts "$check:   then scaled by each clock pin's toggle rate in the workload over that rate"
dict for {key count} $used {
  lassign $key density duty origin
  set clock_name ?
  foreach {name rate} $clock_rates {
    if {abs(1e-9 * $rate - $density) < 0.001} {
      set clock_name $name
    }
  }
  puts "$check:   $count register clock pins at $density /ns duty $duty ($origin, $clock_name)"
}
puts [format "%s: clocks alone, unscaled, register clock pins %s mW, clock buffers %s mW and gates %s mW" $check \
  [mw [lindex [dict get $clock_only registers] 0]] [mw [tcl::mathop::+ {*}[dict get $clock_only clock_buffers]]] \
  [mw [tcl::mathop::+ {*}[dict get $clock_only clock_gates]]]]
puts -nonewline "$check: leakage by flavour"
foreach flavour {R L SL} {
  puts -nonewline [format ", %s %d cells %s mW" $flavour [dict get $flavour_cells $flavour] [mw [dict get $flavour_leakage $flavour]]]
}
puts ""
puts "$check: fill, tap and decap cells [dict size $physical], [mw $physical_power] mW, counted with logic"
set clock_tree [expr {1e3 * ([tcl::mathop::+ {*}[dict get $power clock_buffers]] + [tcl::mathop::+ {*}[dict get $power clock_gates]])}]
set register_total [expr {1e3 * [tcl::mathop::+ {*}[dict get $power registers]]}]
set rest_total [expr {$cells_total - $clock_tree - $register_total}]
puts [format "%s: timer groups clock %.3f, sequential %.3f, combinational %.3f mW; sign-off %.3f, %.3f, %.3f mW" $check \
  [dict get $groups Clock] [dict get $groups Sequential] [dict get $groups Combinational] \
  [dict get $signoff clock_power] [dict get $signoff sequential_power] [dict get $signoff combinational_power]]
puts [format "%s: classes clock buffers and gates %.3f, registers %.3f, the rest %.3f mW" $check \
  $clock_tree $register_total $rest_total]
set difference [expr {$cells_total - $signoff_cells}]
set difference_pct [expr {100.0 * $difference / $signoff_cells}]
puts [format "%s: standard cells %.3f mW, sign-off %.3f mW, difference %+.3f mW (%+.1f%%)" $check \
  $cells_total $signoff_cells $difference $difference_pct]

puts [format "%s: register bits %d, gated %d behind %d gates, ungated %d, not reached from a clock port %d" $check \
  [dict size $bits] $gated_bits [dict size $gates] $ungated_bits $unreached]
puts [format "%s: clock pins toggle in the workload at %.1f%% of their clock's rate behind a gate, %.1f%% without" $check \
  [expr {100.0 * [dict get $ratio_sums gated] / max(1, $gated_bits)}] \
  [expr {100.0 * [dict get $ratio_sums ungated] / max(1, $ungated_bits)}]]
set spares_gated [llength [lsearch -all -not -exact [dict values $spare_flops] ""]]
puts "$check: spare flops on the clock tree [dict size $spare_flops], $spares_gated of them behind a gate, counted with spares"
puts -nonewline "$check: ungated bits by unit"
foreach unit $units {
  if {[count_of $unit_ungated $unit] > 0} {
    puts -nonewline " $unit [count_of $unit_ungated $unit]"
  }
}
puts ""
puts -nonewline "$check: gates/gated bits by unit"
foreach unit $units {
  if {[count_of $unit_gates $unit] > 0} {
    puts -nonewline " $unit [count_of $unit_gates $unit]/[count_of $unit_gated $unit]"
  }
}
puts ""
puts -nonewline "$check: gates by fanout"
foreach {low high} $bins {
  set label [expr {$low == $high ? $low : ($high > 1000 ? "$low+" : "$low-$high")}]
  puts -nonewline " $label:[count_of $histogram $low]"
}
puts ""
if {[dict size $other_sinks] > 0} {
  puts "$check: [dict size $other_sinks] other cell pins on the clock tree, first [lindex [dict keys $other_sinks] 0]"
}
puts "$check: widest gates (bits, unit, centroid and farthest bit in um, rectilinear)"
foreach row [lrange $gate_rows 0 9] {
  lassign $row name master unit clock fanout nested unit_count x y centroid farthest
  puts [format "%s:   %-16s %-20s %4d %-10s %6.1f %6.1f" $check $name $master $fanout $unit $centroid $farthest]
}
puts "$check: run time [expr {[clock seconds] - $started}] s after the activity check"

if {abs($difference_pct) > $limit_pct} {
  fail [format "standard cells %.3f mW against sign-off's %.3f mW, %+.1f%% beyond %.1f%%" \
    $cells_total $signoff_cells $difference_pct $limit_pct]
}
set figure [format "standard cells %.2f mW at %s (clock tree %.2f, registers %.2f, the rest %.2f), macros %.2f mW, %d of %d register bits gated" \
  $cells_total $::env(CORNER) $clock_tree $register_total $rest_total $macro_total $gated_bits [dict size $bits]]
# the standard cells' power against the release's target, if one is given
if {![info exists ::env(POWER_CELLS_LIMIT_MW)]} {
  puts "$check: REPORT $figure"
} elseif {$cells_total > $::env(POWER_CELLS_LIMIT_MW)} {
  fail "$figure, over $::env(POWER_CELLS_LIMIT_MW) mW"
} else {
  puts "$check: PASS $figure, limit $::env(POWER_CELLS_LIMIT_MW) mW"
}
