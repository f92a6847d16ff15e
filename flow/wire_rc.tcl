source $kit(set_rc)

# The platform estimates clock wires at 51 ohm/um. The tree is routed on
# M5, which has 19, so clock estimates take that layer.
set_wire_rc -clock -layer M5

# the platform gives M8 and M9 no resistance, which stops drop analysis
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# Estimates follow the extraction rules, so that repair sees the slews that
# sign-off extracts. The rules must come after the values above, which
# would replace them. With the layer values alone a scan_en leaf read 104 ps
# where extraction gave 319.
set_extraction_rules_file $kit(rcx_rules)
