# next scan input or scan_out port behind a net, through buffer trees:
# {SI iterm or port name, inverters on the way}
proc scan_successor {net index} {
  set found {}
  set pending [list $net 0]
  while {[llength $pending] > 0} {
    set pending [lassign $pending net inverters]
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq "scan_out\[$index\]"} {
        lappend found [list port $inverters]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master_name [[$inst getMaster] getName]
      if {[[$iterm getMTerm] getName] eq "SI" && [string match SDFH* $master_name]} {
        lappend found [list $iterm $inverters]
      } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master_name]} {
        set output [$inst findITerm Y]
        if {$output ne "NULL" && [$output getNet] ne "NULL"} {
          lappend pending [$output getNet] [expr {$inverters + [regexp {^(CK)?INV} $master_name]}]
        }
      }
    }
  }
  return $found
}

# a chain's flip-flops in shift order and its inversions, traced from
# scan_in[i] to scan_out[i]
proc trace_scan_chain {block index} {
  set net [[$block findBTerm "scan_in\[$index\]"] getNet]
  set flops {}
  set inversions 0
  while 1 {
    set found [scan_successor $net $index]
    if {[llength $found] != 1} {
      error "scan chain $index branches or stops after [llength $flops] flip-flops"
    }
    lassign [lindex $found 0] next inverters
    incr inversions $inverters
    if {$next eq "port"} {
      break
    }
    set inst [$next getInst]
    lappend flops [$inst getName]
    incr inversions
    set net [[$inst findITerm QN] getNet]
  }
  return [list $flops $inversions]
}

# One line per chain: index, domain, length, inversions and the
# flip-flops in shift order. SDFH has only QN, so every flip-flop inverts,
# and so does every inverter that repair puts on the chain.
proc write_scan_chains {block file_name domains} {
  set out [open $file_name w]
  set chains 0
  for {set index 0} {[$block findBTerm "scan_in\[$index\]"] ne "NULL"} {incr index} {
    if {[catch {trace_scan_chain $block $index} traced]} {
      close $out
      error $traced
    }
    lassign $traced flops inversions
    set domain [dict get $domains [lindex $flops 0]]
    foreach flop $flops {
      if {[dict get $domains $flop] ne $domain} {
        close $out
        error "scan chain $index mixes clocks at $flop"
      }
    }
    # names as the netlist spells them, without the database's escapes
    puts $out "$index $domain [llength $flops] $inversions [string map {\\ {}} [join $flops { }]]"
    incr chains
  }
  close $out
  return $chains
}

# clock port behind a clock pin, through buffers, inverters and clock gates
proc clock_source {net} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL"} {
      return ""
    }
    set master_name [[$driver getMaster] getName]
    if {[string match ICG* $master_name]} {
      set net [[$driver findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV)} $master_name]} {
      set net [[$driver findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

proc scan_domains {block} {
  set domains [dict create]
  foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      dict set domains [$inst getName] [clock_source [[$inst findITerm CLK] getNet]]
    }
  }
  return $domains
}

# the clock gate above a register's clock net, through buffers and
# inverters, or NULL
proc clock_gate_of {net} {
  while {$net ne "NULL"} {
    set driver "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL"} {
      return "NULL"
    }
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      return $driver
    }
    if {![regexp {^(BUF|INV|CKINV)} $master]} {
      return "NULL"
    }
    set net [[$driver findITerm A] getNet]
  }
  return "NULL"
}

# the registers below a net of the clock tree, through buffers and
# inverters, as database instances; macros and clock gates are left out
proc registers_below {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|INV|CKINV)} $master]} {
      set below [[$inst findITerm Y] getNet]
      if {$below ne "NULL"} {
        lappend found {*}[registers_below $below]
      }
    } elseif {![[$inst getMaster] isBlock] && ![string match ICG* $master]} {
      lappend found $inst
    }
  }
  return $found
}
