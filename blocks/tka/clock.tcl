# tree from the kit's clock buffers and inverters, skew bound among registers
set clock_max_skew 30

# The memories leave the clock nets while the tree is built and then join
# the register tree, each through a clock buffer of its own beside its
# clock pin. The buffer is fed from the tree net above every clock gate
# that clocks the memory about 50 ps (its hold time) ahead of the
# registers' mean, which spares most hold buffers on its inputs and gives
# the read path that much more. Of the nets within 10 ps of that, the
# nearest is taken, and one beyond 40 um only when none lies closer.
set macro_clock_pin clk
set macro_clock_lead 50.0
set macro_clock_buffer BUFx12f_ASAP7_75t_L
set macro_clock_buffer_delay 45.0
set macro_clock_reach 40.0
