# tree from the kit's clock buffers and inverters, skew bound among registers
set clock_max_skew 30

# The memories leave the clock nets while the tree is built and then join
# the register tree, each through a clock buffer of its own beside its
# clock pin. The buffer is fed from a tap on the tree above every clock
# gate that clocks the memory ahead of the registers' mean, which spares
# most hold buffers on its inputs and gives the read path more time. Of
# the taps within 10 ps of the lead asked, the nearest is taken, and one
# beyond 40 um only when none lies closer. Routed taps land 40 to 60 ps
# later than the clock-tree stage's estimate gives, so 90 ps is asked
# for about 50 (runs r13g and r13h).
set macro_clock_pin clk
set macro_clock_lead 90.0
set macro_clock_buffer BUFx12f_ASAP7_75t_L
set macro_clock_buffer_delay 40.0
set macro_clock_reach 40.0

# The node memory feeds the tree replay's sibling compare, the longest
# read path at 1.000 ns. Its read path needed about 100 ps of lead on run
# r13d to keep the memories' setup margin, and its input paths have over
# 180 ps, so it asks for a tap well up the tree.
set macro_clock_leads {u_insert.u_node.u_macro 160.0}
