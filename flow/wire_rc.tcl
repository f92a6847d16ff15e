# the block's per-layer values, fitted to extraction on a routed layout
source [file join $block_dir layer_rc.tcl]

# the platform gives M8 and M9 no resistance, which stops drop analysis
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
