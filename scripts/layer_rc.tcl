# procedures for rc_correlation.tcl and fit_layer_rc.tcl

proc fail {message} {
  puts "$::check: FAIL $message"
  exit 1
}

proc median {values} {
  set sorted [lsort -real $values]
  set count [llength $sorted]
  if {$count == 0} {
    error "median of no values"
  }
  set middle [expr {$count / 2}]
  if {$count % 2} {
    return [lindex $sorted $middle]
  }
  return [expr {([lindex $sorted $middle-1] + [lindex $sorted $middle]) / 2.0}]
}

# ohm and fF per Liberty unit
proc liberty_units {path} {
  set channel [open $path r]
  if {[string match *.gz $path]} {
    zlib push gunzip $channel
  }
  set ohms ""
  set femtofarads ""
  set scale {ohm 1.0 kohm 1e3 mohm 1e6 ff 1.0 pf 1e3}
  while {[gets $channel line] >= 0 && ($ohms eq "" || $femtofarads eq "")} {
    if {[regexp {pulling_resistance_unit\s*:\s*"?([0-9.]+)\s*([a-zA-Z]+)} $line -> value unit]} {
      set ohms [expr {$value * [dict get $scale [string tolower $unit]]}]
    }
    if {[regexp {capacitive_load_unit\s*\(\s*([0-9.]+)\s*,\s*([a-zA-Z]+)} $line -> value unit]} {
      set femtofarads [expr {$value * [dict get $scale [string tolower $unit]]}]
    }
  }
  close $channel
  if {$ohms eq "" || $femtofarads eq ""} {
    fail "no resistance or capacitance unit in $path"
  }
  return [list $ohms $femtofarads]
}

# The flow's values are read by running its RC script with recorders in
# place of the estimator's commands, so that whatever it sources counts.
proc flow_layer_rc {kit_file scripts ohm_unit ff_unit} {
  set reader [interp create]
  $reader eval [list source $kit_file]
  $reader alias set_layer_rc record_layer_rc
  $reader alias set_wire_rc record_wire_rc
  $reader alias unknown record_other
  set ::recorded [dict create]
  set ::other_commands {}
  foreach script $scripts {
    if {[catch {$reader eval [list source $script]} message]} {
      fail "reading $script: $message"
    }
  }
  interp delete $reader
  set values [dict create]
  dict for {name entry} $::recorded {
    if {[lindex $entry 0] eq "layer"} {
      set layer [lindex $entry 1]
      if {![dict exists $::recorded $layer]} {
        fail "set_wire_rc -layer $layer names a layer without values"
      }
      set entry [dict get $::recorded $layer]
    }
    lassign $entry resistance capacitance
    dict set values $name [list [expr {$resistance * $ohm_unit}] [expr {$capacitance * $ff_unit}]]
  }
  return $values
}

proc record_layer_rc {args} {
  set options [dict create -resistance "" -capacitance ""]
  foreach {key value} $args {
    dict set options $key $value
  }
  if {[dict exists $options -corner]} {
    fail "set_layer_rc -corner is not followed by this check"
  }
  if {[dict exists $options -layer]} {
    set name [dict get $options -layer]
  } elseif {[dict exists $options -via]} {
    set name [dict get $options -via]
  } else {
    fail "set_layer_rc without -layer or -via"
  }
  set entry [expr {[dict exists $::recorded $name] ? [dict get $::recorded $name] : {0 0}}]
  if {[dict get $options -resistance] ne ""} {
    lset entry 0 [dict get $options -resistance]
  }
  if {[dict get $options -capacitance] ne ""} {
    lset entry 1 [dict get $options -capacitance]
  }
  dict set ::recorded $name $entry
}

# other commands, listed only
proc record_other {command args} {
  if {$command ni $::other_commands} {
    lappend ::other_commands $command
  }
}

# set_wire_rc under the keys signal and clock
proc record_wire_rc {args} {
  set kinds {}
  set layer ""
  set resistance 0
  set capacitance 0
  for {set i 0} {$i < [llength $args]} {incr i} {
    switch -- [lindex $args $i] {
      -signal { lappend kinds signal }
      -clock { lappend kinds clock }
      -layer { set layer [lindex $args [incr i]] }
      -resistance { set resistance [lindex $args [incr i]] }
      -capacitance { set capacitance [lindex $args [incr i]] }
      default { fail "set_wire_rc [lindex $args $i] is not followed by this check" }
    }
  }
  if {$kinds eq ""} {
    set kinds {signal clock}
  }
  foreach kind $kinds {
    if {$layer ne ""} {
      dict set ::recorded $kind [list layer $layer]
    } else {
      dict set ::recorded $kind [list $resistance $capacitance]
    }
  }
}

# via resistance of the kit
proc kit_via_ohms {kit_file set_rc ohm_unit ff_unit} {
  set via_ohms [dict create]
  dict for {name entry} [flow_layer_rc $kit_file [list $set_rc] $ohm_unit $ff_unit] {
    if {[string match V* $name]} {
      dict set via_ohms $name [lindex $entry 0]
    }
  }
  return $via_ohms
}

# layer columns, bottom up
proc layer_columns {header} {
  set routing {}
  set cuts {}
  foreach column [lrange $header 4 end] {
    if {[regexp {^M[0-9]+$} $column]} {
      lappend routing $column
    } elseif {[regexp {^V[0-9]+$} $column]} {
      lappend cuts $column
    }
  }
  return [list $routing $cuts]
}

# layers up to the top signal layer
proc signal_layers {routing signal_range} {
  lassign $signal_range low high
  set first [lsearch $routing $low]
  set last [lsearch $routing $high]
  if {$first < 0 || $last < $first} {
    fail "signal layers $signal_range are not in the wire length table"
  }
  return [list [lrange $routing 0 $last] [lrange $routing $first $last]]
}

# net totals of a SPEF
proc read_spef_totals {path} {
  if {![file readable $path]} {
    fail "no parasitics file $path"
  }
  set channel [open $path r]
  set names [dict create]
  set totals [dict create]
  set section ""
  set net ""
  set c_scale ""
  set r_scale ""
  while {[gets $channel line] >= 0} {
    set first [string index $line 0]
    if {$first eq "*"} {
      set word [lindex [split $line] 0]
      switch -- $word {
        *C_UNIT {
          set c_scale [expr {[lindex $line 1] * [dict get {FF 1.0 PF 1e3} [string toupper [lindex $line 2]]]}]
        }
        *R_UNIT {
          set r_scale [expr {[lindex $line 1] * [dict get {OHM 1.0 KOHM 1e3} [string toupper [lindex $line 2]]]}]
        }
        *NAME_MAP { set section map }
        *PORTS - *CONN - *CAP { set section "" }
        *D_NET {
          set key [lindex $line 1]
          set name [expr {[dict exists $names $key] ? [dict get $names $key] : [string map {\\ {}} $key]}]
          set net $name
          dict set totals $net [list [expr {[lindex $line 2] * $c_scale}] 0.0]
          set resistance 0.0
          set section ""
        }
        *RES { set section res }
        *END {
          if {$net ne ""} {
            dict set totals $net [list [lindex [dict get $totals $net] 0] [expr {$resistance * $r_scale}]]
          }
          set net ""
          set section ""
        }
        default {
          if {$section eq "map"} {
            dict set names $word [string map {\\ {}} [lindex $line 1]]
          }
        }
      }
    } elseif {$section eq "res"} {
      set fields [regexp -all -inline {\S+} $line]
      if {[llength $fields] == 4} {
        set resistance [expr {$resistance + [lindex $fields 3]}]
      }
    }
  }
  close $channel
  if {$c_scale eq "" || $r_scale eq ""} {
    fail "$path has no *C_UNIT or *R_UNIT"
  }
  if {[dict size $totals] == 0} {
    fail "$path holds no net"
  }
  return $totals
}

# wire length table
proc read_wire_lengths {path} {
  if {![file readable $path]} {
    fail "no wire lengths $path"
  }
  set channel [open $path r]
  gets $channel header
  set header [split $header \t]
  set rows {}
  while {[gets $channel line] >= 0} {
    lappend rows [split $line \t]
  }
  close $channel
  if {[lsearch $header net] != 0 || [llength $rows] == 0} {
    fail "$path is not a table of wire lengths"
  }
  return [list $header $rows]
}

# Judged nets are plain signal nets of 2 to 64 pins with 5 um of wire or
# more, 70% of it on one layer. Short and mixed nets carry too much pin
# and via capacitance to give a unit value.
proc judged_nets {header rows totals layers cuts} {
  set nets {}
  foreach row $rows {
    set entry [dict create]
    foreach key $header value $row {
      dict set entry $key $value
    }
    if {[dict get $entry kind] ne "signal" || [dict get $entry rule] ne "-"} {
      continue
    }
    set pins [dict get $entry pins]
    if {$pins < 2 || $pins > 64} {
      continue
    }
    set name [dict get $entry net]
    if {![dict exists $totals $name]} {
      continue
    }
    set total 0.0
    set longest ""
    foreach layer $layers {
      set length [dict get $entry $layer]
      set total [expr {$total + $length}]
      if {$longest eq "" || $length > [dict get $entry $longest]} {
        set longest $layer
      }
    }
    if {$total < 5.0 || [dict get $entry $longest] < 0.7 * $total} {
      continue
    }
    set lengths [dict create]
    foreach layer $layers {
      dict set lengths $layer [dict get $entry $layer]
    }
    set vias [dict create]
    foreach cut $cuts {
      dict set vias $cut [dict get $entry $cut]
    }
    lappend nets [dict create net $name layer $longest lengths $lengths vias $vias \
      extracted [dict get $totals $name]]
  }
  return $nets
}

# unit values on each net's main layer
proc unit_samples {nets values via_ohms} {
  set samples [dict create]
  foreach net $nets {
    set layer [dict get $net layer]
    lassign [dict get $net extracted] capacitance resistance
    dict for {cut count} [dict get $net vias] {
      if {$count > 0} {
        if {![dict exists $via_ohms $cut]} {
          fail "no resistance for via layer $cut"
        }
        set resistance [expr {$resistance - $count * [dict get $via_ohms $cut]}]
      }
    }
    dict for {other length} [dict get $net lengths] {
      if {$other ne $layer && $length > 0} {
        lassign [dict get $values $other] ohms femtofarads
        set resistance [expr {$resistance - $length * $ohms}]
        set capacitance [expr {$capacitance - $length * $femtofarads}]
      }
    }
    set length [dict get $net lengths $layer]
    dict lappend samples $layer [list [expr {$resistance / $length}] [expr {$capacitance / $length}]]
  }
  set result [dict create]
  dict for {layer pairs} $samples {
    set resistances {}
    set capacitances {}
    foreach pair $pairs {
      lappend resistances [lindex $pair 0]
      lappend capacitances [lindex $pair 1]
    }
    dict set result $layer [list $resistances $capacitances]
  }
  return $result
}

# per-layer medians, until they settle
proc fit_layers {nets start via_ohms layers} {
  set values $start
  for {set round 0} {$round < 8} {incr round} {
    set samples [unit_samples $nets $values $via_ohms]
    set next $values
    foreach layer $layers {
      if {[dict exists $samples $layer]} {
        lassign [dict get $samples $layer] resistances capacitances
        dict set next $layer [list [median $resistances] [median $capacitances]]
      }
    }
    set values $next
  }
  return [list $values $samples]
}
