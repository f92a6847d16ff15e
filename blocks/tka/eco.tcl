# Repair on the routed layout aims this far above zero, in ps. The routed
# layout is timed as sign-off times it, so setup takes no guard band here.
# Hold keeps the block's 10 ps margin and one and a half picoseconds more,
# because the slow and fast corners share this session and its port budgets
# then take a mean clock arrival that reads port-input hold at FF up to
# 0.8 ps better than sign-off's one-corner view (axi_rdata[26] 10.55 ps
# against 9.73 ps on run r19a).
set eco_setup_margin 0
set eco_hold_margin 11.5

# Functional and metal-only edits of a frozen design go below as commands
# on the routed database, ahead of the repair. A metal-only edit moves
# pins to spare cells with eco_connect. There are none.
