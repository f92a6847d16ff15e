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

# Input-capture banks clocked early (the clock-tree stage leads the gates
# above the registers named here). On run r15f, 2,003 of the 2,272 hold
# buffers sat on paths from input ports, and the banks that capture the
# candidate beats and the query words were clocked 22 to 33 ps after the
# registers' mean at FF, which the input budgets count from. The query
# words are written straight into the query-vector memories, so they lead
# only with those memories; the AXI read-data skid stays out. The lead is
# tried and not kept: against the same placement without it, no variant
# lowered the hold buffers, the standard-cell area and the standard-cell
# power together (runs r16d to r16j, run record Release 1.5). The beat
# banks' own port buffers fell by 60 to 142, but the query-vector
# memories' inputs took 46 to 164 more as the led gates loaded the tree
# above those memories' clock buffers, and a clock buffer at each led gate
# cost more clock power than the hold buffers saved; the closest variant,
# each gate on its tap directly and no memory's tap shared (r16i), left
# 1,462 hold buffers against 1,461. The list stays empty; its form is
#   {register pattern} lead_ps {memories led with the group}
# for instance {u_ingress.beat\\\[*} 30.0 {}.
set input_clock_leads {}
set input_clock_buffer BUFx4f_ASAP7_75t_L
set input_clock_buffer_delay 15.0
set input_clock_reach 40.0
set input_clock_lead_growth 1.8
set input_clock_least_lead 5.0
# A group's memories move to a tap within this much of their own buffer's
# clock less the group's lead, since the tree's levels lie 20 to 30 ps
# apart and the nearest tap within 10 ps was often the memory's own.
set input_clock_memory_tolerance 3.0
