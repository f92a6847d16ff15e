# The block's per-layer table with M4 10% high in resistance and
# capacitance, read in place of the flow's RC script.
set table [file join $block_dir layer_rc.tcl]
source $table

set channel [open $table r]
foreach line [split [read $channel] \n] {
  if {[lrange $line 0 2] eq {set_layer_rc -layer M4}} {
    set values [lrange $line 3 end]
  }
}
close $channel
set_layer_rc -layer M4 -resistance [expr {1.1 * [dict get $values -resistance]}] \
  -capacitance [expr {1.1 * [dict get $values -capacitance]}]
