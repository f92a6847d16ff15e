# Repair on the routed layout aims this far above zero, in ps. The routed
# layout is timed as sign-off times it, so setup takes no guard band here.
# Hold keeps the block's 10 ps margin and half a picosecond more.
set eco_setup_margin 0
set eco_hold_margin 10.5

# Functional and metal-only edits of a frozen design go below as commands
# on the routed database, ahead of the repair. A metal-only edit moves
# pins to spare cells with eco_connect. There are none.
