# openroad -exit scripts/port_leads.tcl, with the flow's environment,
# CORNER, CORR_DEF, CORR_SPEF and CORR_OUT
#
# The clock gates of the core clock whose registers capture input ports,
# with what bounds a clock lead on each: the gate's registers against the
# registers' mean arrival, the worst hold slack of the input paths into
# them and of the paths that they launch, the worst setup slack into them,
# into the gate's enable and from the inputs, and how many of them reach
# an output port. Read at FF for hold and at SS for setup.
set check port_leads
proc fail {message} {
  puts "$::check: FAIL $message"
  exit 1
}
foreach name {CORNER CORR_OUT} {
  if {![info exists ::env($name)]} {
    fail "$name is not set"
  }
}
source [file join [file dirname [file normalize [info script]]] read_routed.tcl]
source [file join $flow_dir scan_trace.tcl]
set block [ord::get_db_block]

proc ps {value} {
  if {$value eq ""} {
    return ""
  }
  format %.1f $value
}

# the registers' mean early arrival, which the budgets count from
set arrivals {}
foreach pin [all_registers -clock clk -clock_pins -edge_triggered] {
  lappend arrivals [get_property $pin arrival_min_rise]
}
if {[llength $arrivals] == 0} {
  fail "no register of clk"
}
set register_mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]

# every register end that an input of clk reaches, with its hold slack
set inputs [get_ports -filter "direction == input" {cand_* bnd_* qry_* axi_*}]
if {[llength $inputs] == 0} {
  fail "no input port of clk"
}
set input_ends [dict create]
foreach path_end [find_timing_paths -from $inputs -path_delay min -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
  set pin [$path_end pin]
  if {[get_property $pin is_port]} {
    continue
  }
  set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
  dict set input_ends [$inst getName] [list [expr {1e12 * [$path_end slack]}] [get_full_name [get_property $path_end startpoint]]]
}
if {[dict size $input_ends] == 0} {
  fail "no register end of an input path"
}

set out [open $::env(CORR_OUT) w]
puts $out "gate\tregisters\tinput_registers\toutput_registers\tgate_arrival_ps\tregister_arrival_ps\tfrom_mean_ps\tinput_hold_ps\tlaunch_hold_ps\tsetup_in_ps\tenable_setup_ps\tinput_setup_ps\tfirst_input"
set gates 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set gclk [[$inst findITerm GCLK] getNet]
  if {$gclk eq "NULL"} {
    continue
  }
  set registers [registers_below $gclk]
  set captured {}
  set input_hold ""
  set first_input ""
  foreach register $registers {
    set name [$register getName]
    if {[dict exists $input_ends $name]} {
      lappend captured $register
      lassign [dict get $input_ends $name] slack start
      if {$input_hold eq "" || $slack < $input_hold} {
        set input_hold $slack
        set first_input $start
      }
    }
  }
  if {[llength $captured] == 0} {
    continue
  }
  set clock_pins {}
  set data_pins {}
  set sum 0.0
  foreach register $registers {
    set cell [get_cells [$register getName]]
    set clock_pin [get_pins -of_objects $cell -filter "is_register_clock"]
    lappend clock_pins {*}$clock_pin
    set sum [expr {$sum + [get_property $clock_pin arrival_max_rise]}]
    lappend data_pins {*}[get_pins -of_objects $cell -filter "direction == input && is_register_clock == 0"]
  }
  set register_arrival [expr {$sum / [llength $registers]}]
  set gate_pin [get_pins [$inst getName]/CLK]
  set gate_arrival [get_property $gate_pin arrival_max_rise]
  set outputs 0
  foreach register $registers {
    set cell [get_cells [$register getName]]
    if {[llength [find_timing_paths -from $cell -to [all_outputs] -path_delay max -group_path_count 1]] > 0} {
      incr outputs
    }
  }
  set launch_hold [worst_path_slack min -from $clock_pins]
  set setup_in [worst_path_slack max -to $data_pins]
  set enable_setup [worst_path_slack max -to [get_pins [$inst getName]/ENA]]
  set input_setup [worst_path_slack max -from $inputs -to $data_pins]
  puts $out [join [list [$inst getName] [llength $registers] [llength $captured] $outputs [ps $gate_arrival] \
    [ps $register_arrival] [ps [expr {$register_arrival - $register_mean}]] [ps $input_hold] [ps $launch_hold] \
    [ps $setup_in] [ps $enable_setup] [ps $input_setup] $first_input] \t]
  incr gates
}
close $out
puts "$check: REPORT $gates clock gates with input-capture registers at $corner, register mean [ps $register_mean] ps, table in [file tail $::env(CORR_OUT)]"
