# Hold repair also pads ends that already meet the margin by a little,
# which on a routed layout added about 800 buffers for one end that
# missed. This option keeps nothing in hand beyond the margin.
set hold_missed_only {-hold_missed_only}
