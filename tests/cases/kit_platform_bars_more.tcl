# the kit set-up must fail on a platform that bars its drive-4 buffers and ends routing at M6
# usage: tclsh tests/cases/kit_platform_bars_more.tcl CASE_DIR, then run the
# kit set-up with FLOW_HOME=CASE_DIR

if {[llength $argv] != 1 || ![info exists env(FLOW_HOME)]} {
  puts stderr "kit_platform_bars_more: usage: tclsh kit_platform_bars_more.tcl CASE_DIR, with FLOW_HOME set"
  exit 1
}
set installed [file join $env(FLOW_HOME) platforms asap7]
set platform [file join [file normalize [lindex $argv 0]] platforms asap7]
file delete -force $platform
file mkdir $platform

# The kit's folders are linked, not their files, because the set-up skips
# linked Liberty and LEF files.
foreach entry [glob -directory $installed *] {
  if {[file tail $entry] ne "config.mk"} {
    file link -symbolic [file join $platform [file tail $entry]] $entry
  }
}

set out [open [file join $platform config.mk] w]
puts $out "export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* BUFx4_*"
puts $out "export DONT_USE_CELLS += SDF* ICG*"
puts $out "export MIN_ROUTING_LAYER ?= M2"
puts $out "export MIN_CLK_ROUTING_LAYER ?= M4"
puts $out "export MAX_ROUTING_LAYER ?= M6"
close $out
