source $kit(set_rc)

# The platform estimates clock wires at 51 ohm/um. The tree is routed on
# M5, which has 19, so clock estimates take that layer.
set_wire_rc -clock -layer M5

# the platform gives M8 and M9 no resistance, which stops drop analysis
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# Estimates follow the extraction rules, so that repair sees the slews that
# sign-off extracts. The layout tool's own command for this is kept in
# tools/. It must come after the values above, which would replace the
# rules. With the layer values alone a scan_en leaf read 104 ps where
# extraction gave 319.
source [file join [file dirname [file normalize [info script]]] .. tools estimates.tcl]
