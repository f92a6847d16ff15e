proc stop {message} {
  puts "check_handoff_flat: FAIL $message"
  exit 1
}

foreach name {KIT BLOCK_DIR HANDOFF_DIR HANDOFF_NAME MODE CORNER COMPARE_VIEW COMPARE_DIR} {
  if {![info exists ::env($name)]} {
    stop "$name is not set"
  }
}
source $::env(KIT)
source [file join $::env(BLOCK_DIR) setup.tcl]
set view_dir $::env(HANDOFF_DIR)
set view_name $::env(HANDOFF_NAME)
set mode $::env(MODE)
set corner $::env(CORNER)
set view $::env(COMPARE_VIEW)
set compare_dir $::env(COMPARE_DIR)

set netlist [file join $view_dir $view_name.v]
set model [file join $view_dir [expr {$mode eq "func" ? "${view_name}_$corner.lib" : "${view_name}_${mode}_$corner.lib"}]]
set parasitics [file join $view_dir ${view_name}_$corner.spef]
set block_sdc [file join $view_dir ${view_name}_$mode.sdc]
set func_sdc [file join $view_dir ${view_name}_func.sdc]
set top_sdc [file join $compare_dir top_${mode}_$corner.sdc]
set delays_sdc [file join $compare_dir delays_${mode}_$corner.sdc]
set inner_sdc [file join $compare_dir inner_${mode}_$corner.sdc]
set flat_figures [file join $compare_dir flat_${mode}_$corner.tsv]
set open_figures [file join $compare_dir open_${mode}_$corner.tsv]
switch $view {
  flat {set inputs [list $netlist $parasitics $block_sdc $func_sdc]}
  model {set inputs [list $netlist $model $top_sdc $delays_sdc $flat_figures $open_figures]}
  default {stop "COMPARE_VIEW is $view, not flat or model"}
}
foreach path $inputs {
  if {![file exists $path] || [file size $path] == 0} {
    stop "[file tail $path] is missing or empty"
  }
}
file mkdir $compare_dir

# A constraint that matches nothing only warns, so any message fails.
proc read_constraints {file} {
  sta::redirect_string_begin
  set failed [catch {read_sdc $file} message]
  set text [sta::redirect_string_end]
  if {$failed} {
    stop "[file tail $file]: $message"
  }
  set problems [regexp -all -inline -line {^(Warning|Error).*$} $text]
  if {[llength $problems] > 0} {
    stop "[file tail $file]: [llength $problems] warnings or errors, the first: [lindex $problems 0]"
  }
}

# Non-clock ports by interface group, each in exactly one.
proc group_members {} {
  global interface_groups
  set clock_ports [lmap clock [all_clocks] {get_full_name [get_property $clock sources]}]
  set members [dict create]
  foreach port [get_ports *] {
    set name [get_full_name $port]
    if {$name in $clock_ports} {
      continue
    }
    set matches {}
    dict for {group patterns} $interface_groups {
      foreach pattern $patterns {
        if {[string match $pattern $name]} {
          lappend matches $group
          break
        }
      }
    }
    if {[llength $matches] != 1} {
      stop "port $name is in [llength $matches] interface groups"
    }
    set key [list [lindex $matches 0] [get_property $port direction]]
    if {![dict exists $members {*}$key]} {
      dict set members {*}$key {}
    }
    dict set members {*}$key [linsert [dict get $members {*}$key] end $port]
  }
  return $members
}

# An input that reaches no endpoint, unloaded or held by case analysis,
# has no path, but the timer can still give its pin a slack.
proc reaches_endpoint {port} {
  set ends [get_fanout -from [sta::get_port_pin $port] -endpoints_only -flat -trace_arcs enabled]
  expr {[llength $ends] > 0}
}

# The pin slacks must give the group's worst path from its inputs.
proc check_group_worst {group side port_worst ports} {
  set path_worst ""
  if {[llength $ports] > 0} {
    foreach path [find_timing_paths -from $ports -path_delay $side -group_path_count 1] {
      set slack [get_property $path slack]
      if {$path_worst eq "" || $slack < $path_worst} {
        set path_worst $slack
      }
    }
  }
  if {($path_worst eq "") != ($port_worst eq "") ||
      ($path_worst ne "" && abs($path_worst - $port_worst) > 0.01)} {
    stop "$group inputs, $side: worst path slack [expr {$path_worst eq "" ? "none" : $path_worst}] but worst pin slack [expr {$port_worst eq "" ? "none" : $port_worst}]"
  }
}

# Each input's worst slack by the edge at the port, setup and hold, and
# each output's latest and earliest arrival by edge, from the clock edge
# at the top's clock port with the paths from inputs cut. The timer
# computes nothing until slack is asked for.
proc port_figures {members with_outputs} {
  report_worst_slack -max
  report_worst_slack -min
  set figures [dict create]
  dict for {group ports} $members {
    if {![dict exists $ports input]} {
      continue
    }
    set timed {}
    foreach port [dict get $ports input] {
      if {[reaches_endpoint $port]} {
        lappend timed $port
      }
    }
    foreach {side figures_of_side} {max {setup_rise slack_max_rise setup_fall slack_max_fall}
        min {hold_rise slack_min_rise hold_fall slack_min_fall}} {
      set port_worst ""
      foreach port $timed {
        set pin [sta::get_port_pin $port]
        foreach {figure property} $figures_of_side {
          set value [get_property $pin $property]
          if {[string is double -strict $value] && abs($value) < 1e6} {
            dict set figures [get_full_name $port] $figure $value
            if {$port_worst eq "" || $value < $port_worst} {
              set port_worst $value
            }
          }
        }
      }
      check_group_worst $group $side $port_worst $timed
    }
  }
  if {!$with_outputs} {
    return $figures
  }
  set_false_path -from [all_inputs -no_clocks]
  report_worst_slack -max
  report_worst_slack -min
  dict for {group ports} $members {
    if {![dict exists $ports output]} {
      continue
    }
    foreach port [dict get $ports output] {
      set pin [sta::get_port_pin $port]
      foreach {figure property} {late_rise arrival_max_rise late_fall arrival_max_fall
          early_rise arrival_min_rise early_fall arrival_min_fall} {
        set value [get_property $pin $property]
        if {[string is double -strict $value] && abs($value) < 1e6} {
          dict set figures [get_full_name $port] $figure $value
        }
      }
    }
  }
  return $figures
}

# one line a figure: port, group, figure, value and the group's period
proc write_figures {figures members periods file} {
  set channel [open $file w]
  puts $channel "port\tgroup\tfigure\tvalue\tperiod"
  dict for {group ports} $members {
    set period [expr {[dict exists $periods $group] ? [dict get $periods $group] : ""}]
    foreach port [lsort -dictionary [lmap port [concat {*}[dict values $ports]] {get_full_name $port}]] {
      if {![dict exists $figures $port]} {
        puts $channel "$port\t$group\t\t\t$period"
        continue
      }
      dict for {figure value} [dict get $figures $port] {
        puts $channel "$port\t$group\t$figure\t$value\t$period"
      }
    }
  }
  close $channel
}

# figures, groups and periods of a table
proc read_figures {file} {
  set figures [dict create]
  set groups [dict create]
  set periods [dict create]
  set channel [open $file r]
  gets $channel
  while {[gets $channel line] >= 0} {
    lassign [split $line \t] port group figure value period
    dict set groups $port $group
    if {$period ne ""} {
      dict set periods $group $period
    }
    if {$figure ne ""} {
      dict set figures $port $figure $value
    }
  }
  close $channel
  if {[dict size $groups] == 0} {
    stop "[file tail $file] holds no ports"
  }
  return [list $figures $groups $periods]
}

# top with the block's own ports, wired straight through
set channel [open $netlist r]
set ports {}
while {[gets $channel line] >= 0} {
  if {[regexp {^\s*(input|output|inout)\s*(\[\d+:\d+\])?\s*([^\s;]+)\s*;} $line -> direction range name]} {
    lappend ports [list $direction $range $name]
  } elseif {[llength $ports] > 0} {
    break
  }
}
close $channel
if {[llength $ports] == 0} {
  stop "no port declarations of $top in [file tail $netlist]"
}
set top_module handoff_top
set channel [file tempfile wrapper $top_module.v]
puts $channel "module $top_module ([join [lmap port $ports {lindex $port 2}] {, }]);"
foreach port $ports {
  lassign $port direction range name
  puts $channel "  $direction $range $name;"
}
set connections [lmap port $ports {set name [lindex $port 2]; string cat . $name ( $name )}]
puts $channel "  $top u_block ([join $connections {, }]);"
puts $channel "endmodule"
close $channel

# libraries of the corner; the macros have a typical view only
foreach lib [concat $kit(libs,$corner) $kit(macro_libs)] {
  read_liberty $lib
}
if {$view eq "model"} {
  if {[catch {read_liberty $model} message]} {
    stop "[file tail $model] is unreadable: $message"
  }
} elseif {[catch {read_verilog $netlist} message]} {
  stop "[file tail $netlist] is unreadable: $message"
}
read_verilog $wrapper
file delete $wrapper
if {[catch {link_design $top_module} message] || [llength [get_cells u_block]] != 1} {
  stop "the top does not link with the block's $view view"
}
puts "check_handoff_flat: top linked with the block's $view view for the $mode mode at $corner"

# The hand-off constraints are read into a safe interpreter that records
# each command and names every object by a handle, so that they can be
# written again for the top.
proc lift_object {kind args} {
  global lifted_objects
  if {[llength $args] != 1 || [string match -* [lindex $args 0]]} {
    error "get_$kind $args: only plain names can be lifted"
  }
  set handles {}
  foreach name [lindex $args 0] {
    set handle object[dict size $lifted_objects]
    dict set lifted_objects $handle [list $kind $name]
    lappend handles $handle
  }
  return $handles
}

proc lift_command {command args} {
  global lifted_commands
  lappend lifted_commands [list $command {*}$args]
  return ""
}

proc record_period {args} {
  global functional_periods
  set name [lsearch -exact $args -name]
  set period [lsearch -exact $args -period]
  if {$name < 0 || $period < 0} {
    error "create_clock without -name or -period: $args"
  }
  dict set functional_periods [lindex $args $name+1] [lindex $args $period+1]
}

# every object handle in a nested argument
proc handles_in {value} {
  if {[regexp {^object\d+$} $value]} {
    return [list $value]
  }
  if {[llength $value] == 1 && [lindex $value 0] eq $value} {
    return {}
  }
  set found {}
  foreach item $value {
    lappend found {*}[handles_in $item]
  }
  return $found
}

# objects as the top names them: ports, clocks and library cells as they
# are, pins and cells under the block's instance
proc top_objects {handles} {
  global lifted_objects
  set by_kind [dict create]
  foreach handle $handles {
    lassign [dict get $lifted_objects $handle] kind name
    if {$kind in {pins cells}} {
      set name u_block/$name
    }
    dict lappend by_kind $kind $name
  }
  set parts {}
  dict for {kind names} $by_kind {
    if {[llength $names] == 1} {
      set names [lindex $names 0]
    }
    lappend parts "\[get_$kind [list $names]\]"
  }
  if {[llength $parts] == 1} {
    return [lindex $parts 0]
  }
  return "\[concat [join $parts]\]"
}

proc inside_block {handles} {
  global lifted_objects
  foreach handle $handles {
    if {[lindex [dict get $lifted_objects $handle] 0] in {pins cells}} {
      return 1
    }
  }
  return 0
}

if {$view eq "flat"} {
  # The block's nets are renamed under its instance, except that a net
  # that reaches a port takes the port's name, which is the top's net.
  # With read_spef -path the port nets keep only their part inside the
  # block, so the clock roots and every port wire would lose their RC.
  set port_nets [dict create]
  set channel [open $parasitics r]
  while {[gets $channel line] >= 0} {
    if {[string match {\*D_NET *} $line]} {
      set net [lindex $line 1]
    } elseif {[string match {\*P *} $line]} {
      if {[dict exists $port_nets $net]} {
        stop "[file tail $parasitics]: net $net reaches two ports"
      }
      dict set port_nets $net [lindex $line 1]
    }
  }
  close $channel
  set in [open $parasitics r]
  set out [file tempfile top_spef top.spef]
  set section ""
  while {[gets $in line] >= 0} {
    if {[string match {\*D_NET *} $line]} {
      puts $out $line
      break
    }
    if {[regexp {^\*([A-Z_]+)\s*$} $line -> heading]} {
      set section $heading
    } elseif {$section eq "NAME_MAP" && [regexp {^(\*\d+)\s+(\S+)\s*$} $line -> index name]} {
      set line "$index [expr {[dict exists $port_nets $index] ? [dict get $port_nets $index] : "u_block/$name"}]"
    }
    puts $out $line
  }
  fcopy $in $out
  close $in
  close $out
  set failed [catch {read_spef $top_spef} message]
  file delete $top_spef
  if {$failed} {
    stop "[file tail $parasitics] is unreadable: $message"
  }

  # every driver with a load annotated
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set report [sta::redirect_string_end]
  set missing {}
  set counts 0
  set section ""
  foreach line [split $report \n] {
    if {[regexp {^Found \d+ (partially )?unannotated} $line -> partly]} {
      set section [expr {$partly eq "" ? "none" : "part"}]
      incr counts
      continue
    }
    set driver [string trim $line]
    if {$driver eq ""} {
      continue
    }
    if {$section ne "none"} {
      lappend missing $driver
      continue
    }
    set pin [expr {[string first / $driver] >= 0 ? [get_pins $driver] : [sta::get_port_pin [get_ports $driver]]}]
    set net [$pin net]
    if {$net eq "NULL"} {
      continue
    }
    set pins [$net connected_pin_iterator]
    set count 0
    while {[$pins has_next]} {
      $pins next
      incr count
    }
    $pins finish
    if {$count > 1} {
      lappend missing $driver
    }
  }
  if {$counts != 2} {
    stop "no annotation counts in the timer's report"
  }
  if {[llength $missing] > 0} {
    stop "[file tail $parasitics] leaves loaded drivers unannotated at the top: [llength $missing] ([join [lrange $missing 0 4] {, }])"
  }
  puts "check_handoff_flat: [file tail $parasitics] read under u_block, every loaded net annotated"

  # lift the hand-off constraints
  set lifted_objects [dict create]
  set lifted_commands {}
  set lift [interp create -safe]
  foreach kind {ports pins cells clocks lib_cells nets} {
    interp alias $lift get_$kind {} lift_object $kind
  }
  foreach command {current_design set_units create_clock create_generated_clock set_clock_uncertainty
      set_clock_latency set_clock_transition set_propagated_clock set_clock_groups set_input_delay
      set_output_delay set_max_delay set_min_delay set_false_path set_multicycle_path set_load
      set_driving_cell set_input_transition set_case_analysis set_timing_derate set_max_transition
      set_max_capacitance set_max_fanout set_disable_timing} {
    interp alias $lift $command {} lift_command $command
  }
  set channel [open $block_sdc r]
  set text [read $channel]
  close $channel
  if {[catch {$lift eval $text} message]} {
    stop "[file tail $block_sdc] cannot be lifted to the top: $message"
  }
  interp delete $lift

  # Commands that name objects inside the block go to a file of their
  # own, which the model's top cannot read. The port delays wait for the
  # latencies of their reference pins.
  set top_lines {}
  set inner_lines {}
  set delays {}
  foreach words $lifted_commands {
    set command [lindex $words 0]
    if {$command eq "current_design"} {
      continue
    }
    if {$command in {set_input_delay set_output_delay}} {
      lappend delays $words
      continue
    }
    # the driving cell is found in the corner's own library
    if {$command eq "set_driving_cell" && [set at [lsearch -exact $words -library]] >= 0} {
      set words [lreplace $words $at $at+1]
    }
    set line $command
    set handles {}
    foreach word [lrange $words 1 end] {
      set found [handles_in $word]
      if {[llength $found] > 0} {
        append line " " [top_objects $found]
        lappend handles {*}$found
      } else {
        append line " " [list $word]
      }
    }
    if {[inside_block $handles]} {
      lappend inner_lines $line
    } else {
      lappend top_lines $line
    }
  }
  foreach {file lines} [list $top_sdc $top_lines $inner_sdc $inner_lines] {
    set channel [open $file w]
    puts $channel [join $lines \n]
    close $channel
  }
  read_constraints $top_sdc
  report_worst_slack -max
  report_worst_slack -min

  # The timer takes a clock gate whose SE is held at 1 (scan shift) for a
  # closed one and stops its clock, though the gate then passes every
  # pulse. Such a gate is timed with SE at 0 and its enable left free,
  # which takes the same clock arc.
  sta::redirect_string_begin
  report_disabled_edges
  set text [sta::redirect_string_end]
  set held_gates [lmap {line gate} [regexp -all -inline -line {^(\S+) CLK GCLK constant SE=1$} $text] {set gate}]
  foreach gate $held_gates {
    set pin [get_pins -quiet $gate/SE]
    if {[llength $pin] != 1} {
      stop "clock gate $gate has no pin SE"
    }
    set_case_analysis 0 $pin
  }
  sta::redirect_string_begin
  report_disabled_edges
  set text [sta::redirect_string_end]
  foreach {line gate} [regexp -all -inline -line {^(\S+) CLK GCLK constant.*$} $text] {
    if {$gate in $held_gates} {
      stop "clock gate $gate still stops its clock: $line"
    }
  }
  puts "check_handoff_flat: [llength $held_gates] clock gates held open by case analysis, timed with SE at 0"

  # A reference pin becomes its clock latency, late for a maximum delay
  # and early for a minimum one. This gives the block's own port slacks,
  # where the timer credits the reconvergence of the reference pin's
  # clock path.
  set delay_lines {}
  set port_clocks [dict create]
  foreach words $delays {
    lassign $words command
    set options {}
    set values {}
    set reference ""
    set clock ""
    for {set i 1} {$i < [llength $words]} {incr i} {
      set word [lindex $words $i]
      switch -- $word {
        -clock {
          set clock [lindex [dict get $lifted_objects [lindex $words [incr i]]] 1]
          lappend options -clock [list $clock]
        }
        -reference_pin {
          set reference [lindex [dict get $lifted_objects [lindex $words [incr i]]] 1]
        }
        default {
          if {[string match -* $word]} {
            lappend options $word
          } else {
            lappend values $word
          }
        }
      }
    }
    lassign $values delay targets
    foreach handle [handles_in $targets] {
      dict set port_clocks [lindex [dict get $lifted_objects $handle] 1] $clock
    }
    set sides [lsearch -all -inline -regexp $options {^-(min|max)$}]
    if {[llength $sides] == 0} {
      set sides {-min -max}
    }
    set options [lsearch -all -inline -not -regexp $options {^-(min|max)$}]
    foreach side $sides {
      set value $delay
      if {$reference ne ""} {
        set latency [get_property [get_pins u_block/$reference] [expr {$side eq "-max" ? "arrival_max_rise" : "arrival_min_rise"}]]
        if {![string is double -strict $latency] || abs($latency) > 1e6} {
          stop "no clock arrival at the reference pin $reference"
        }
        set value [expr {$command eq "set_input_delay" ? $delay + $latency : $delay - $latency}]
      }
      lappend delay_lines "$command [format %.3f $value] [join $options] $side [top_objects [handles_in $targets]]"
    }
  }
  set channel [open $delays_sdc w]
  puts $channel [join $delay_lines \n]
  close $channel
  read_constraints $delays_sdc

  # The tolerance takes the functional period of each group's fastest
  # clock in both modes. The shift clocks are slower, but the model's
  # errors come from the cells and wires at the ports, which the modes
  # share.
  set functional_periods [dict create]
  set periods_reader [interp create -safe]
  $periods_reader eval {proc unknown {args} {}}
  interp alias $periods_reader create_clock {} record_period
  set channel [open $func_sdc r]
  set text [read $channel]
  close $channel
  if {[catch {$periods_reader eval $text} message]} {
    stop "[file tail $func_sdc] gives no clock periods: $message"
  }
  interp delete $periods_reader

  # The top's constraints alone, then with the exceptions inside the
  # block, which the model writer leaves out.
  set members [group_members]
  set periods [dict create]
  dict for {group ports} $members {
    set group_periods {}
    foreach port [concat {*}[dict values $ports]] {
      set name [get_full_name $port]
      if {[dict exists $port_clocks $name]} {
        set clock [dict get $port_clocks $name]
        if {![dict exists $functional_periods $clock]} {
          stop "clock $clock has no period in [file tail $func_sdc]"
        }
        lappend group_periods [dict get $functional_periods $clock]
      }
    }
    if {[llength $group_periods] > 0} {
      dict set periods $group [tcl::mathfunc::min {*}$group_periods]
    }
  }
  write_figures [port_figures $members 0] $members $periods $open_figures
  read_constraints $inner_sdc
  set figures [port_figures $members 1]
  write_figures $figures $members $periods $flat_figures
  set count 0
  dict for {port values} $figures {
    incr count [dict size $values]
  }
  if {$count == 0} {
    stop "no port has a figure in the $mode mode at $corner"
  }
  puts "check_handoff_flat: $count flat figures of [dict size $figures] ports written for the $mode mode at $corner, [llength $top_lines] top and [llength $inner_lines] inner constraints, [llength $delay_lines] port delays"
  exit 0
}

# model: the same top constraints, without those inside the block
read_constraints $top_sdc
read_constraints $delays_sdc
set members [group_members]
set model_figures [port_figures $members 1]
lassign [read_figures $flat_figures] flat_figures flat_groups periods
lassign [read_figures $open_figures] open_figures

set model_groups [dict create]
dict for {group ports} $members {
  foreach port [concat {*}[dict values $ports]] {
    dict set model_groups [get_full_name $port] $group
  }
}
if {[lsort [dict keys $model_groups]] ne [lsort [dict keys $flat_groups]]} {
  stop "the model's top and the flat figures have different ports"
}

proc figure {figures port key} {
  expr {[dict exists $figures $port $key] ? [dict get $figures $port $key] : ""}
}

proc show {value} {
  expr {$value eq "" ? "none" : [format %.1f $value]}
}

# Tolerance: 5 ps on every figure, and on setup figures also 1% of the
# functional period of the group's fastest clock. The documents derive it.
set figure_names {
  setup_rise {input setup rise} setup_fall {input setup fall}
  hold_rise {input hold rise} hold_fall {input hold fall}
  late_rise {clock-to-output late rise} late_fall {clock-to-output late fall}
  early_rise {clock-to-output early rise} early_fall {clock-to-output early fall}
}
set table_file [expr {[info exists ::env(COMPARE_TABLE)] ? $::env(COMPARE_TABLE) :
  [file join $compare_dir compare_${mode}_$corner.tsv]}]
set table [open $table_file w]
puts $table "port\tgroup\tfigure\tmodel\tflat\tdifference\ttolerance\tresult"
set within 0
set listed {}
set outside {}
foreach group [dict keys $interface_groups] {
  set ports [lsort -dictionary [dict keys [dict filter $flat_groups value $group]]]
  set compared 0
  set count 0
  set worst ""
  set group_outside 0
  foreach port $ports {
    set seen 0
    foreach {key label} $figure_names {
      set model_value [figure $model_figures $port $key]
      set flat_value [figure $flat_figures $port $key]
      if {$model_value eq "" && $flat_value eq ""} {
        continue
      }
      set seen 1
      incr count
      set tolerance 5.0
      set period [expr {[dict exists $periods $group] ? [dict get $periods $group] : ""}]
      if {$key in {setup_rise setup_fall late_rise late_fall} && $period ne ""} {
        set tolerance [expr {$tolerance + 0.01 * $period}]
      }
      set line "$mode $corner $group $port $label: model [show $model_value], flat [show $flat_value]"
      set difference ""
      if {$model_value ne "" && $flat_value ne ""} {
        set difference [expr {$model_value - $flat_value}]
        append line [format ", difference %+.1f, tolerance %.1f ps" $difference $tolerance]
        set share [expr {abs($difference) / $tolerance}]
        if {$worst eq "" || $share > [lindex $worst 0]} {
          set worst [list $share $port $label $difference $tolerance]
        }
      }
      if {$difference ne "" && abs($difference) <= $tolerance} {
        set result within
        incr within
      } else {
        # A miss is explained where the top's constraints alone, without
        # the exceptions inside the block, give the model's figure.
        set open_value [figure $open_figures $port $key]
        if {$key in {setup_rise setup_fall hold_rise hold_fall} && (($open_value eq "" && $model_value eq "") ||
            ($open_value ne "" && $model_value ne "" && abs($model_value - $open_value) <= $tolerance))} {
          set result listed
          puts "check_handoff_flat: $line, listed: an exception inside the block sets the flat figure, and the model leaves it out (flat without it: [show $open_value])"
          lappend listed "$port $label"
        } else {
          set result outside
          puts "check_handoff_flat: $line, outside"
          lappend outside "$port $label"
          incr group_outside
        }
      }
      set cells [lmap value [list $model_value $flat_value $difference] {
        expr {$value eq "" ? "" : [format %.2f $value]}
      }]
      puts $table [join [list $port $group $key {*}$cells [format %.1f $tolerance] $result] \t]
    }
    incr compared $seen
  }
  if {$worst eq ""} {
    set worst "no figure in both views"
  } else {
    lassign $worst share port label difference tolerance
    set worst [format "worst %s %s %+.1f ps of %.1f" $port $label $difference $tolerance]
  }
  puts "check_handoff_flat: $mode $corner $group: $compared of [llength $ports] ports, $count figures, $worst, $group_outside outside"
}
close $table

if {$within == 0} {
  stop "$mode $corner: no figure of the model within the tolerance"
}
if {[llength $outside] > 0} {
  set names [join [lrange $outside 0 4] {, }]
  if {[llength $outside] > 5} {
    append names ", and [expr {[llength $outside] - 5}] more"
  }
  stop "$mode $corner: [llength $outside] figures outside the tolerance without a known cause: $names"
}
set listed [expr {[llength $listed] > 0 ? "listed with their cause: [join $listed {, }]" : "none listed"}]
puts "check_handoff_flat: PASS [file tail $model] against the routed netlist in the $mode mode at $corner, $within figures within the tolerance, $listed"
