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

# Input-capture banks clocked early. On run r15f, 2,003 of the 2,272 hold
# buffers sat on paths from input ports, and the banks that capture the
# candidate beats and the query words were clocked 22 to 33 ps after the
# registers' mean at FF, which the input budgets count from. The clock
# gates above them take a tap ahead of their own clock by the lead asked,
# or less where the bank's own paths leave less room (see the clock-tree
# stage). The query words are written straight into the query-vector
# memories, which are led with them. The AXI read-data skid stays out: it
# reaches the lanes through one multiplexer, with about 19 ps of hold left
# at FF on r15f. Every gate above registers that reach an output port is
# left out by the stage. A lead grows about 1.8 times from FF to SS. The
# database keeps the netlist's escaped brackets in the names.
set input_clock_leads {
  {u_ingress.beat\\\[*} 30.0 {}
  {u_qload.hold_data\\\[*} 30.0 {u_qvec.u_mem0.u_macro u_qvec.u_mem1.u_macro}
}
set input_clock_buffer BUFx4f_ASAP7_75t_L
set input_clock_buffer_delay 15.0
set input_clock_reach 40.0
set input_clock_lead_growth 1.8
set input_clock_least_lead 5.0
# A group's memories move to a tap within this much of their own buffer's
# clock less the group's lead, since the tree's levels lie 20 to 30 ps
# apart and the nearest tap within 10 ps was often the memory's own.
set input_clock_memory_tolerance 3.0
