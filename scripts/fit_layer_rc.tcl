# tclsh scripts/fit_layer_rc.tcl KIT BASIS OUT WIRE_LENGTHS EXTRACTED_SPEF [WIRE_LENGTHS EXTRACTED_SPEF ...]
set check fit_layer_rc
source [file join [file dirname [file normalize [info script]]] layer_rc.tcl]

if {[llength $argv] < 5 || [llength $argv] % 2 != 1} {
  fail "usage: fit_layer_rc.tcl KIT BASIS OUT WIRE_LENGTHS EXTRACTED_SPEF \[WIRE_LENGTHS EXTRACTED_SPEF ...\]"
}
set pairs [lassign $argv kit_file basis out_file]
if {![file readable $kit_file]} {
  fail "no kit set-up $kit_file"
}
source $kit_file

lassign [liberty_units [lindex $kit(libs,SS) 0]] ohm_unit femtofarad_unit
set via_ohms [kit_via_ohms $kit_file $kit(set_rc) $ohm_unit]
if {[dict size $via_ohms] == 0} {
  fail "no via resistance in $kit(set_rc)"
}

# The nets of every layout given are pooled, so that a value does not
# follow the routing of one layout alone.
set nets {}
set signal_totals {0.0 0.0 0.0}
set clock_totals {0.0 0.0 0.0}
foreach {lengths_file extracted_file} $pairs {
  lassign [read_wire_lengths $lengths_file] header rows
  lassign [layer_columns $header] routing cuts
  lassign [signal_layers $routing $kit(signal_layers)] wired layers
  set extracted [read_spef_totals $extracted_file]

  # wire on each layer and via resistance of every judged net
  set position [dict create]
  foreach column [concat $wired [dict keys $via_ohms]] {
    dict set position $column [lsearch $header $column]
  }
  set row_of [dict create]
  foreach row $rows {
    dict set row_of [lindex $row 0] $row
  }
  set layout_nets 0
  foreach judged [judged_nets $header $rows $wired] {
    lassign $judged name main total
    if {![dict exists $extracted $name]} {
      continue
    }
    lassign [dict get $extracted $name] capacitance resistance
    if {$capacitance <= 0.0 || $resistance <= 0.0} {
      continue
    }
    set row [dict get $row_of $name]
    set wire [dict create]
    foreach layer $wired {
      dict set wire $layer [lindex $row [dict get $position $layer]]
    }
    set via_resistance 0.0
    dict for {via ohms} $via_ohms {
      set via_resistance [expr {$via_resistance + $ohms * [lindex $row [dict get $position $via]]}]
    }
    lappend nets [list $main [expr {[dict get $wire $main] / $total}] $wire $via_resistance $capacitance $resistance]
    incr layout_nets
    lassign $signal_totals length total_resistance total_capacitance
    set signal_totals [list [expr {$length + [tcl::mathop::+ {*}[dict values $wire]]}] \
      [expr {$total_resistance + $resistance}] [expr {$total_capacitance + $capacitance}]]
  }

  # clock wire for the placement estimates
  foreach row $rows {
    if {[lindex $row 1] ne "clock" || ![dict exists $extracted [lindex $row 0]]} {
      continue
    }
    lassign [dict get $extracted [lindex $row 0]] capacitance resistance
    lassign $clock_totals length total_resistance total_capacitance
    foreach layer $wired {
      set length [expr {$length + [lindex $row [dict get $position $layer]]}]
    }
    set clock_totals [list $length [expr {$total_resistance + $resistance}] [expr {$total_capacitance + $capacitance}]]
  }
  puts "fit_layer_rc: $layout_nets nets from $lengths_file"
}

# Each layer's value is a median over its nets of what extraction gives
# beyond the other layers' wire (and the vias, for resistance), per um on
# the layer. The other layers take their latest values.
proc fit_pass {nets layers values quantity least_share} {
  foreach layer $layers {
    set samples {}
    foreach net $nets {
      lassign $net main share wire via_resistance capacitance resistance
      if {$main ne $layer || $share < $least_share} {
        continue
      }
      set rest [expr {$quantity eq "resistance" ? $resistance - $via_resistance : $capacitance}]
      dict for {other length} $wire {
        if {$other ne $layer} {
          set rest [expr {$rest - [dict get $values $other] * $length}]
        }
      }
      lappend samples [expr {$rest / [dict get $wire $layer]}]
    }
    if {[llength $samples] < 20} {
      fail "[llength $samples] nets to fit $quantity on $layer"
    }
    dict set values $layer [median $samples]
  }
  return $values
}

proc fit_layers {nets layers start quantity least_share} {
  set values $start
  for {set pass 0} {$pass < 50} {incr pass} {
    set fitted [fit_pass $nets $layers $values $quantity $least_share]
    set change 0.0
    foreach layer $layers {
      set change [expr {max($change, abs([dict get $fitted $layer] / [dict get $values $layer] - 1.0))}]
    }
    set values $fitted
    if {$change < 1e-4} {
      return $values
    }
  }
  fail "$quantity values still moving after 50 passes"
}

# Resistance comes from nets with 90% or more of their wire on the layer.
# Capacitance starts from the same nets and is then fitted over all nets
# whose main layer it is, because the estimator has no via capacitance and
# the via pads of nets that climb to the upper layers must be carried by
# those layers' values.
set start [dict create]
foreach layer $wired {
  dict set start $layer 1.0
}
set ohms_per_um [fit_layers $nets $layers $start resistance 0.9]
set single_layer [fit_layers $nets $layers $start capacitance 0.9]
set femtofarads_per_um [fit_layers $nets $layers $single_layer capacitance 0.0]

set totals [dict create signal $signal_totals clock $clock_totals]

# layers below the signal range keep the platform's values
set platform [dict create]
set channel [open $kit(set_rc) r]
foreach line [split [read $channel] \n] {
  if {[lindex $line 0] eq "set_layer_rc" && [dict exists [lrange $line 1 end] -layer]} {
    dict set platform [dict get [lrange $line 1 end] -layer] [lrange $line 1 end]
  }
}
close $channel

set out [open $out_file w]
puts $out "# generated by scripts/fit_layer_rc.tcl from $basis, do not edit"
puts $out "# resistance from nets with 90% of their wire on the layer,"
puts $out "# capacitance from every net whose main layer it is"
foreach layer $wired {
  if {$layer ni $layers} {
    if {![dict exists $platform $layer]} {
      fail "no value for $layer in $kit(set_rc)"
    }
    puts $out "# $layer is below the signal layers and keeps the platform's values"
    puts $out "set_layer_rc [dict get $platform $layer]"
    continue
  }
  puts $out [format "set_layer_rc -layer %s -resistance %.5e -capacitance %.5e" $layer \
    [expr {[dict get $ohms_per_um $layer] / $ohm_unit}] [expr {[dict get $femtofarads_per_um $layer] / $femtofarad_unit}]]
}
puts $out ""
puts $out "# vias as extraction takes them"
dict for {via ohms} $via_ohms {
  puts $out [format "set_layer_rc -via %s -resistance %.5e" $via [expr {$ohms / $ohm_unit}]]
}
puts $out ""
puts $out "# Placement estimates know neither layers nor vias, so each kind of wire"
puts $out "# takes its extracted total over its routed length, vias included."
foreach kind {signal clock} {
  lassign [dict get $totals $kind] length resistance capacitance
  if {$length <= 0.0} {
    fail "no routed $kind wire"
  }
  puts $out [format "set_wire_rc -%s -resistance %.5e -capacitance %.5e" $kind \
    [expr {$resistance / $length / $ohm_unit}] [expr {$capacitance / $length / $femtofarad_unit}]]
}
close $out

puts [format "%-6s %12s %14s %20s" layer ohm/um fF/um "fF/um, 90% nets"]
foreach layer $layers {
  puts [format "%-6s %12.3f %14.5f %20.5f" $layer [dict get $ohms_per_um $layer] \
    [dict get $femtofarads_per_um $layer] [dict get $single_layer $layer]]
}
puts "fit_layer_rc: [llength $nets] nets fitted, written to $out_file"
