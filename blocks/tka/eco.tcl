# Repair on the routed layout aims this far above zero, in ps. The routed
# layout is timed as sign-off times it, so no guard band is added here.
set eco_setup_margin 0
set eco_hold_margin 0

# Functional and metal-only edits of a frozen design go below as commands
# on the routed database, ahead of the repair. There are none.
