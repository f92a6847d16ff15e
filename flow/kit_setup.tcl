#!/usr/bin/env tclsh
# usage: tclsh flow/kit_setup.tcl OUTPUT_DIR

proc fail {message} {
  puts stderr "kit_setup: $message"
  exit 1
}

if {[llength $argv] != 1} {
  fail "usage: kit_setup.tcl OUTPUT_DIR"
}
set output_dir [lindex $argv 0]
if {![info exists env(FLOW_HOME)]} {
  fail "FLOW_HOME is not set"
}
set platform [file join $env(FLOW_HOME) platforms asap7]
set lib_dir [file join $platform lib NLDM]
set lef_dir [file join $platform lef]

proc one_file {pattern} {
  set found {}
  foreach path [glob -nocomplain $pattern] {
    if {[file type $path] ne "link"} {
      lappend found $path
    }
  }
  if {[llength $found] != 1} {
    fail "expected one file for $pattern, found [llength $found]"
  }
  return [lindex $found 0]
}

proc liberty_cells {path} {
  set channel [open $path r]
  if {[string match *.gz $path]} {
    zlib push gunzip $channel
  }
  set names {}
  while {[gets $channel line] >= 0} {
    if {[regexp {^\s*cell\s*\(\s*"?([A-Za-z0-9_]+)"?\s*\)} $line -> name]} {
      lappend names $name
    }
  }
  close $channel
  return $names
}

# libraries by corner and flavour
set flavours {L LVT R RVT SL SLVT}
set groups {AO INVBUF OA SEQ SIMPLE}
set corners {SS TT FF}
set macros {fakeram7_64x256 fakeram_256x128}

foreach corner $corners {
  set libs($corner) {}
  foreach {suffix vt} $flavours {
    foreach group $groups {
      lappend libs($corner) [one_file [file join $lib_dir asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib*]]
    }
  }
}

foreach macro $macros {
  lappend macro_libs [one_file [file join $lib_dir $macro.lib]]
  lappend macro_lefs [one_file [file join $lef_dir $macro.lef]]
}

set tech_lef [one_file [file join $lef_dir asap7_tech_1x_*.lef]]
set cell_lefs {}
foreach {suffix vt} $flavours {
  lappend cell_lefs [one_file [file join $lef_dir asap7sc7p5t_28_${suffix}_1x_*.lef]]
}

# every cell name of the slow corner
set all_cells {}
foreach path $libs(SS) {
  lappend all_cells {*}[liberty_cells $path]
}
set all_cells [lsort -unique $all_cells]
if {[llength $all_cells] < 500} {
  fail "only [llength $all_cells] cells read from the Liberty files"
}

# fractional drives (xp33, x1p5, x6p67 and the like)
set dont_use {}
foreach cell $all_cells {
  if {[regexp {x[0-9]*p[0-9]+[A-Za-z]*_ASAP7_75t_} $cell]} {
    lappend dont_use $cell
  }
}

# DFFHQx4 has no scan twin, and scan flops are swapped in after the
# floorplan, so synthesis maps to DFFHQN only
set synth_dont_use $dont_use
foreach cell $all_cells {
  if {[regexp {^(DFFHQx|DFFLQx|SDF)} $cell]} {
    lappend synth_dont_use $cell
  }
}

# clock tree: LVT buffers and inverters of drive 4 and up
set clock_buffers {}
set clock_inverters {}
foreach cell $all_cells {
  if {[regexp {^(BUF|INV)x([0-9]+)f?_ASAP7_75t_L$} $cell -> kind drive] && $drive >= 4} {
    if {$kind eq "BUF"} {
      lappend clock_buffers $cell
    } else {
      lappend clock_inverters $cell
    }
  }
}

# hold repair: RVT buffers
set hold_buffers {}
foreach cell $all_cells {
  if {[regexp {^BUFx[0-9]+f?_ASAP7_75t_R$} $cell]} {
    lappend hold_buffers $cell
  }
}

# scan twins of the plain flops, by drive
set scan_twins {}
foreach cell $all_cells {
  if {[regexp {^DFFHQNx([0-9]+)_ASAP7_75t_(L|R|SL)$} $cell -> drive vt]} {
    set twin SDFHx${drive}_ASAP7_75t_$vt
    if {$twin ni $all_cells} {
      fail "$cell has no scan twin $twin"
    }
    lappend scan_twins $cell $twin
  }
}

foreach {name list} [list dont_use $dont_use clock_buffers $clock_buffers \
    clock_inverters $clock_inverters hold_buffers $hold_buffers scan_twins $scan_twins] {
  if {[llength $list] == 0} {
    fail "no cells for $name"
  }
}
foreach required {DFFASRHQNx1_ASAP7_75t_L ICGx4_ASAP7_75t_L BUFx4_ASAP7_75t_R} {
  if {$required ni $all_cells} {
    fail "$required is missing from the Liberty files"
  }
}

# the tap cell has a layout view only
set lef_in [open [lindex $cell_lefs 1] r]
set lef_text [read $lef_in]
close $lef_in
if {![regexp {MACRO TAPCELL_ASAP7_75t_R\s+CLASS CORE WELLTAP} $lef_text]} {
  fail "TAPCELL_ASAP7_75t_R is not a well tap in [lindex $cell_lefs 1]"
}

# tracks of the signal layers, M1 to M7, as the platform sets them
set tracks_in [open [file join $platform openRoad make_tracks.tcl] r]
set tracks {}
while {[gets $tracks_in line] >= 0} {
  if {[regexp {^\s*make_tracks\s+(M[1-7])\s} $line -> layer]} {
    lappend tracks [string trim $line]
  }
}
close $tracks_in
foreach layer {M1 M2 M3 M4 M5 M6 M7} {
  if {[lsearch -glob $tracks "make_tracks $layer *"] < 0} {
    fail "the platform gives no tracks for $layer"
  }
}

# routing layers of the output
set signal_layers {M2 M7}
set clock_layers {M4 M7}
set supply_layers {M8 M9}

# The set-up must allow no cell or layer that the platform's stock settings
# bar. Their SDF* and ICG* patterns are skipped, because scan replacement
# and the clock gates need those cells.
set platform_config [file join $platform config.mk]
if {![file readable $platform_config]} {
  fail "no platform settings in $platform_config"
}
set stock [dict create]
set config_in [open $platform_config r]
while {[gets $config_in line] >= 0} {
  if {![regexp {^\s*export\s+(DONT_USE_CELLS|MIN_ROUTING_LAYER|MIN_CLK_ROUTING_LAYER|MAX_ROUTING_LAYER)\s*(\+=|\?=|=)([^#]*)} \
      $line -> name operator value]} {
    continue
  }
  set value [string trim $value]
  if {$operator eq "+="} {
    dict lappend stock $name {*}$value
  } elseif {$operator eq "=" || ![dict exists $stock $name]} {
    dict set stock $name $value
  }
}
close $config_in
foreach name {DONT_USE_CELLS MIN_ROUTING_LAYER MIN_CLK_ROUTING_LAYER MAX_ROUTING_LAYER} {
  if {![dict exists $stock $name]} {
    fail "$platform_config sets no $name"
  }
}

# cells of the libraries
set allowed_but_barred {}
foreach pattern [dict get $stock DONT_USE_CELLS] {
  if {$pattern in {SDF* ICG*}} {
    continue
  }
  foreach cell $all_cells {
    if {[string match $pattern $cell] && $cell ni $dont_use} {
      lappend allowed_but_barred $cell
    }
  }
}

# routing layers, bottom up as the technology LEF lists them
set tech_in [open $tech_lef r]
set routing_layers {}
foreach {-> layer} [regexp -all -inline {LAYER\s+(\S+)\s+TYPE\s+ROUTING\s*;} [read $tech_in]] {
  lappend routing_layers $layer
}
close $tech_in
proc layer_level {layer} {
  set level [lsearch -exact $::routing_layers $layer]
  if {$level < 0} {
    fail "$layer is no routing layer of the technology LEF"
  }
  return $level
}
set stock_top [layer_level [dict get $stock MAX_ROUTING_LAYER]]
foreach {kind layers stock_bottom} [list signal $signal_layers [dict get $stock MIN_ROUTING_LAYER] \
    clock $clock_layers [dict get $stock MIN_CLK_ROUTING_LAYER]] {
  lassign $layers bottom top
  if {[layer_level $bottom] < [layer_level $stock_bottom] || [layer_level $top] > $stock_top} {
    lappend allowed_but_barred "$kind layers $bottom to $top"
  }
}
foreach layer $supply_layers {
  layer_level $layer
}

if {[llength $allowed_but_barred] > 0} {
  fail "the set-up allows what the platform bars: [join $allowed_but_barred {, }]"
}

file mkdir $output_dir
set out [open [file join $output_dir tracks.tcl] w]
puts $out [join $tracks \n]
close $out

set out [open [file join $output_dir kit.tcl] w]
puts $out "set kit(platform) [list $platform]"
puts $out "set kit(tech_lef) [list $tech_lef]"
puts $out "set kit(cell_lefs) [list $cell_lefs]"
puts $out "set kit(macro_lefs) [list $macro_lefs]"
puts $out "set kit(macro_libs) [list $macro_libs]"
foreach corner $corners {
  puts $out "set kit(libs,$corner) [list $libs($corner)]"
}
puts $out "set kit(corners) [list $corners]"
puts $out "set kit(site) asap7sc7p5t"
puts $out "set kit(tap_cell) TAPCELL_ASAP7_75t_R"
puts $out "set kit(tie_cells) {TIELOx1_ASAP7_75t_R L TIEHIx1_ASAP7_75t_R H}"
puts $out "set kit(signal_layers) [list $signal_layers]"
puts $out "set kit(clock_layers) [list $clock_layers]"
puts $out "set kit(supply_layers) [list $supply_layers]"
puts $out "set kit(tracks) [list [file normalize [file join $output_dir tracks.tcl]]]"
puts $out "set kit(set_rc) [list [file join $platform setRC.tcl]]"
puts $out "set kit(rcx_rules) [list [file join $platform rcx_patterns.rules]]"
puts $out "set kit(dont_use) [list $dont_use]"
puts $out "set kit(synth_dont_use) [list $synth_dont_use]"
puts $out "set kit(clock_buffers) [list $clock_buffers]"
puts $out "set kit(clock_inverters) [list $clock_inverters]"
puts $out "set kit(hold_buffers) [list $hold_buffers]"
puts $out "set kit(scan_twins) [list $scan_twins]"
close $out

puts "kit_setup: [llength $all_cells] cells, [llength $dont_use] fractional drives barred,\
  [llength $clock_buffers] clock buffers, [llength $clock_inverters] clock inverters,\
  [llength $hold_buffers] hold buffers, [expr {[llength $scan_twins] / 2}] scan twins"
