set flow_dir [file dirname [file normalize [info script]]]
source [file join $flow_dir setup.tcl]
read_db $design_dir/floorplan.odb

set db [ord::get_db]
set block [ord::get_db_block]

# scan enable from its port, scan input tied low until the chains are stitched
set enable_net [[$block findBTerm $scan_enable_port] getNet]
if {$enable_net eq "NULL"} {
  error "scan_replace.tcl: port $scan_enable_port drives no net"
}
set tie_master [$db findMaster TIELOx1_ASAP7_75t_R]
set tie [odb::dbInst_create $block $tie_master scan_tie_low]
set tie_net [odb::dbNet_create $block scan_tie_low]
[$tie findITerm L] connect $tie_net

# Each DFFHQN becomes the SDFH of the same drive and threshold. The two
# have different pins, so a new instance takes the old one's nets and name.
# The reset synchronizers (DFFASRHQN) have no scan twin and stay out.
set swapped 0
set kept 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[string match DFFASRHQN* $master_name]} {
    incr kept
    continue
  }
  if {![dict exists $kit(scan_twins) $master_name]} {
    continue
  }
  set name [$inst getName]
  set twin [$db findMaster [dict get $kit(scan_twins) $master_name]]
  set scan_flop [odb::dbInst_create $block $twin ${name}_scan]
  foreach pin {CLK D QN} {
    set net [[$inst findITerm $pin] getNet]
    if {$net ne "NULL"} {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  [$scan_flop findITerm SE] connect $enable_net
  [$scan_flop findITerm SI] connect $tie_net
  odb::dbInst_destroy $inst
  $scan_flop rename $name
  incr swapped
}

# Every clock gate opens while the scan enable is high, so that shift reaches the
# flip-flops behind it. Synthesis leaves the test enable tied low.
set gates 0
set gated_flops 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set test_enable [$inst findITerm SE]
  $test_enable disconnect
  $test_enable connect $enable_net
  incr gates
  foreach load [[[$inst findITerm GCLK] getNet] getITerms] {
    if {[$load isInputSignal] || [[$load getMTerm] getSigType] eq "CLOCK"} {
      if {[string match SDFH* [[[$load getInst] getMaster] getName]]} {
        incr gated_flops
      }
    }
  }
}
puts "scan_replace: $gates clock gates opened by $scan_enable_port, $gated_flops flip-flops behind them"
global_connect

# the tie net stays whole: stitching replaces it, so repair must not buffer it
set_dont_touch [get_nets scan_tie_low]

set remaining 0
foreach inst [$block getInsts] {
  if {[string match DFFHQN* [[$inst getMaster] getName]]} {
    incr remaining
  }
}
puts "scan_replace: $swapped flip-flops swapped for scan twins, $kept reset synchronizer flip-flops kept, $remaining plain left"
if {$swapped == 0 || $remaining > 0} {
  error "scan_replace.tcl: replacement incomplete"
}

write_db $design_dir/scan.odb
