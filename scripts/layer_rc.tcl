# procedures for rc_correlation.tcl and extract.tcl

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

# The platform's via resistances are read by running its RC script with a
# recorder in place of the estimator's command.
proc kit_via_ohms {kit_file set_rc ohm_unit} {
  set ::via_unit $ohm_unit
  set reader [interp create]
  $reader eval [list source $kit_file]
  $reader alias set_layer_rc record_via_rc
  $reader alias unknown ignore_command
  set ::recorded_vias [dict create]
  if {[catch {$reader eval [list source $set_rc]} message]} {
    fail "reading $set_rc: $message"
  }
  interp delete $reader
  return $::recorded_vias
}

proc record_via_rc {args} {
  if {[dict exists $args -via] && [dict exists $args -resistance]} {
    dict set ::recorded_vias [dict get $args -via] [expr {[dict get $args -resistance] * $::via_unit}]
  }
}

proc ignore_command {args} {}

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
# more, each under the layer that carries most of its length. Shorter nets
# are mostly pin access and vias.
proc judged_nets {header rows layers} {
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
    set total 0.0
    set longest ""
    foreach layer $layers {
      set length [dict get $entry $layer]
      set total [expr {$total + $length}]
      if {$longest eq "" || $length > [dict get $entry $longest]} {
        set longest $layer
      }
    }
    if {$total < 5.0} {
      continue
    }
    lappend nets [list [dict get $entry net] $longest $total]
  }
  return $nets
}
