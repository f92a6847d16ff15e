Netlist checks
==============

Three checks hold the netlists of the flow to the RTL and to the test
modes. They read the synthesized netlist (``synth.v``), the placed netlist
(``placed.v``, with scan flip-flops, stitched chains and clock gates whose
test enable is joined to ``scan_en``) and the routed netlist (``final.v``)
once it exists. Each is a make target that prints one ``PASS`` or ``FAIL``
line per netlist. A target exits non-zero on a failure, on a crash, on a
time-out and on a result that it cannot read, and a missing input counts
as a failure. The commands of the equivalence checker and the simulator
are kept in ``tools/netlist_checks.mk``.

.. list-table::
   :header-rows: 1
   :widths: 16 22 40 22

   * - target
     - netlists
     - what passes
     - bad input (``tests/cases/``)
   * - ``equiv``
     - placed, final
     - proved equal to the RTL in functional mode
     - ``equiv_one_gate.sed``
   * - ``scan-shift``
     - placed, final
     - every chain shifts a pattern from ``scan_in[i]`` to ``scan_out[i]`` after its listed length and parity
     - ``scan_chain_cut.sed``
   * - ``x-check``
     - synthesized, placed, final
     - no control output is unknown from the end of the least reset length on
     - ``x_core_reset_cut.sed``

Each bad input is a sed script that makes a copy of a netlist. The targets
``equiv-case``, ``scan-shift-case`` and ``x-check-case`` run the check on
that copy and pass only when the check fails for the intended reason
(exit status 1 with the check's own ``FAIL`` line), so a check that broke
in another way does not count.

Equivalence
-----------

The reference is written from the RTL at the ``LANES`` value of the flow.
``scan_out`` is left out of the reference and turned into an internal wire
in a copy of the netlist, because the RTL ties it low and the chains exist
only in the layout. The proof holds ``scan_en`` and ``test_mode`` at 0, so
it covers functional mode, with the reset synchronizers in use. Both
clocks are named, and for that reason pulses on clocks and resets and the
crossings between ``clk`` and ``hclk`` are not judged here (the crossing
check of the sign-off run covers the crossings). Registers are matched by
behaviour, not by name, and every power-up state of the netlist must act
as some power-up state of the RTL. The inferred clock gates are accepted as the enables of their
flip-flops. The seven SRAM macros are compared at their pins. Tap cells
are dropped.

Synthesis writes its inner stages into ``build/tka/hints``, which guide the
proof. They are needed, because without them the proof of the placed
netlist gave no answer in 7.5 minutes, and with them it takes seconds. The check
therefore fails when the folder is missing. Only a proof passes. A
counterexample fails, and so does the absence of an answer within the
budget of 420 s (``EQUIV_BUDGET_S``).

.. list-table::
   :header-rows: 1

   * - netlist
     - cells (without taps)
     - flip-flops
     - clock gates
     - result
     - time
   * - placed
     - 50,896
     - 12,304
     - 652
     - equivalent
     - 14 s
   * - final
     - 55,070
     - 12,304
     - 652
     - equivalent
     - 14 s
   * - placed, one AND2 made an OR2 (earlier layout)
     - 48,008
     - 11,829
     - 644
     - not equivalent (``ahb_hrdata[10]``)
     - 146 s

The changed gate of the bad input was an AND2 of two bits of the register
slave's latched address (``u_regs.access_addr[10]`` and ``[11]``), so the
difference showed on the read data. The first two rows come from the
release run (run record *Release 1.0*) on eight threads, the bad input from
an earlier layout on three.

Scan shift
----------

The stitching step writes ``scan_chains.txt`` with one line per chain:
index, clock, length, number of inversions and the flip-flops in shift
order. The list is checked before the simulation. It must hold chains 0
to 15 once each, a length equal to the number of flip-flops named, no
flip-flop in two chains, and every scan flip-flop of the netlist in exactly
one chain.

The simulation drives shift mode (``scan_en`` and ``test_mode`` at 1, both
resets released) with ``clk`` and ``hclk`` at 100 MHz, ``hclk`` a quarter
period late. Each chain takes its own pseudo-random pattern, one bit at
each falling edge of its clock. At falling edge *n* the chain's
``scan_out`` must equal the bit given at edge *n* − length, complemented
when the number of inversions is odd. A chain is shifted 2L + 8 times,
where L is the longest chain, so every flip-flop carries pattern bits
before the check ends. A chain that is shorter or longer than listed, cut
or joined to another gives wrong bits on about half of its checked shifts,
and one of the wrong parity on all of them.

.. list-table::
   :header-rows: 1

   * - netlist
     - chains
     - flip-flops
     - lengths
     - bits checked
     - wrong
   * - placed
     - 16
     - 12,300
     - 810 or 811 on ``clk``, 138 on ``hclk``
     - 13,780
     - 0
   * - final
     - 16
     - 12,300
     - as above
     - 13,780
     - 0
   * - placed, first scan input tied low
     - 16
     - 12,300
     - as above
     - 13,780
     - 416 (chain 9)

The figures are those of the closure layout (run record *Closure*).
Each simulation takes one to two seconds. It checks shift only, not
capture.

Unknowns after reset
--------------------

The netlist is simulated in four states and starts from unknown values in
every flip-flop and memory. Both resets are asserted at time 0 and held for
twice their least length (``rst_n`` 40 ``clk`` cycles, ``hresetn`` 12
``hclk`` cycles). ``clk`` runs at 1.000 ns and ``hclk`` at 4 ns with an
unrelated offset. The functional ports are idle: valid inputs low, ready
inputs high, and data and sideband inputs unknown, as are the AHB address
and control signals outside an address phase. ``scan_en`` and ``test_mode``
are 0.

The register sequence is:

#. a read of ``CTRL`` whose address phase is in the first ``hclk`` cycle
   after ``hresetn`` rises,
#. writes of ``IRQ_ENABLE``, ``SHARDS`` and ``STEP``, and reads of
   ``STATUS`` and ``STAT_RECORDS``,
#. a write of ``ERR_CLEAR`` and a write of ``CTRL.ENABLE``,
#. after 20 ``hclk`` cycles, reads of ``STATUS`` and ``STAT_ACTIVE_LO``,

followed by 600 idle ``clk`` cycles. The outputs ``cand_ready``,
``qry_ready``, ``bnd_valid``, ``res_valid``, ``axi_arvalid`` and
``axi_rready`` are sampled at every falling edge of ``clk`` from cycle 25,
and ``ahb_hreadyout``, ``ahb_hresp`` and ``irq`` at every falling edge of
``hclk`` from cycle 6. Both start past the least reset length and while the
reset is still asserted. Each must be 0 or 1 at every sample, and each
completed read must return known data. An access that does not end within
64 ``hclk`` cycles fails the check.

``scan_out`` is reported and not judged. In functional mode it carries the
last flip-flop of each chain, which holds data without a reset, so it is
unknown in the placed netlist.

.. list-table::
   :header-rows: 1

   * - netlist
     - samples
     - cycles from reset (``clk``, ``hclk``)
     - accesses
     - result
   * - synthesized
     - 5,469
     - 818, 240
     - 5 writes, 5 reads
     - all known
   * - placed
     - 5,469
     - 818, 240
     - 5 writes, 5 reads
     - all known
   * - final
     - 5,469
     - 818, 240
     - 5 writes, 5 reads
     - all known

In the bad input the output of the core reset synchronizer
(``u_core_reset.u_stage2``) is left open in a copy of the synthesized
netlist. The six core valid and ready outputs were unknown from the first
sample at 29 ns, ``irq`` from 72 ns and ``ahb_hreadyout`` from 100 ns, and
the read of ``STAT_RECORDS`` never ended.

The first read took one wait state, since the register slave holds it
until its registers leave reset. Reads of status words and the write of
``ERR_CLEAR`` took four, as the status transfer crosses to ``clk`` and
back. After ``ENABLE`` was set, ``STATUS`` read 3 (enable seen, copy
taken).

Limits
------

* The simulations have no delays. Setup and hold of the shift path and
  the release of the resets are left to static timing.
* The kit has cell models for RVT only. The simulation copy of a netlist
  names the RVT twin of every LVT and SLVT cell, which has the same
  function in the libraries. The SRAM macros are simulated with the
  project's models in ``tb/sram``.
* The equivalence proof does not cover shift or capture (``scan_en`` at 1)
  or the reset bypass (``test_mode`` at 1). Scan capture is not simulated.
* The unknown-value check drives one register sequence and no traffic, so
  it shows that the controls are known after reset, not in every state
  that traffic reaches.

Testbench at 1.000 ns
---------------------

The sign-off run starts every testbench run with ``clk`` at the period of
``design.json`` (1.000 ns, ``+period_ns``), and ``make bench`` does the
same. ``hclk`` stays at 4.0 ns in every run but ``errors``, which sets
``+hclk_period_ns=4.02``. At exactly four ``clk`` periods to one ``hclk``
period that run's repeated shard-done records fall into only 4 of its 16
``hclk`` phase bins, and the run gives up after 200 tries (review case
G1). With ``hclk`` 0.5% slow they reach all 16 in 38 to 78 tries over six
seeds. Timing is still judged with ``hclk`` at 4.0 ns.

The testbench is that of Release 1.1 with one change (review case G6).
The clear-under-errors step of the ``errors`` run sends a stream of
inactive records and checks that it lasts until its ``ERR_CLEAR`` write
is over. The write ends at most 16 ``hclk`` cycles after the fourth beat
of the stream is taken: 3 cycles, one to start the write, its address
phase, five wait states, the end of its data phase, one cycle to see it
end and 4 more. The stream had 60 beats, 60 ns at 1.000 ns, and ran out
first in 15 of the 30 tries, so the run failed on its own check. It now
lasts 20 ``hclk`` cycles at the run's two periods, after 8 beats for
those that may already have left the queue (89 beats at 1.000 and 4.02
ns, 77 at 1.176 and 4.0 ns), and at least 27 beats were left when the
check ran. The check still fires: with a stream of 10 ``hclk`` cycles it
fails 20 tries with ``bench: the stream of inactive records ended before
the clear was over``, and the Release 1.2 testbench fails 15 tries at
1.000 ns, its failing input.

The rest of the testbench was read for other ``clk`` counts held against
``hclk`` times, and for ``hclk`` counts held against ``clk`` activity.
Each place and its margin at 1.000 ns, with ``hclk`` at 4.0 and 4.02 ns:

.. list-table::
   :header-rows: 1

   * - Task
     - What is raced
     - Margin at 4.0 / 4.02 ns
   * - ``clear_under_errors``
     - the stream of inactive beats against the clear
     - 17 / 18 beats at worst, 27 measured (60 beats: -11, fixed)
   * - ``done_error_phases``
     - repeated dones against the 16 ``hclk`` phase bins
     - no count helps at a ratio of exactly 4 (case G1), 16 bins at 4.02
   * - ``clear_against_error``
     - a sweep of 0 to 23 ``clk`` offsets across the clear
     - the flag's outcome changes at offset 9 or 10, 9 offsets below and
       14 above
   * - ``clear_against_error``
     - the flag set one cycle after the record against the ``STATUS``
       read 12 cycles later
     - 15 ns
   * - ``status_transfer_resets``
     - a transfer's end against 6 ``hclk`` cycles
     - 3.0 / 3.02 ns, 4.0 / 4.12 ns measured
   * - ``status_transfer_resets``
     - a core reset 0 to 15 cycles into a status read
     - both outcomes still reached
   * - ``test_config``
     - a ``SHARDS`` write one ``hclk`` cycle after ``CTRL`` is cleared
     - one ``hclk`` cycle, whatever the ``clk`` period
   * - ``wait_status`` and its callers
     - 20 to 400 register reads against synchronized ``clk`` events
     - at least 218 ns
   * - ``ahb_wait``
     - 200 ``hclk`` cycles against a status transfer
     - about 190 ``hclk`` cycles
   * - flag and ``irq`` checks
     - ``hclk`` waits after a clear or a flag
     - at least 2 ``hclk`` cycles
   * - core reset length
     - 20 ``clk`` cycles against the reset's ``hclk`` synchronizer
     - about 18 ns
   * - watchdog
     - 400,000 ``clk`` cycles against the longest run
     - 340,742 cycles (``random``, seed 2)

Every other wait in the testbench counts in the clock of what it waits
for. All 12 runs pass at 1.000 ns on the RTL. The sign-off function check
gives 99.87% of lines (778 of 779) and 99.49% of branches (393 of 395),
and the mutants below.

Mutants
-------

The function check of the sign-off run draws 30 mutants over all modules
and 20 more in control logic, and runs every testbench run on each. On the
RTL of commit 6d403ff it caught 27 of the 30 and all 20 (``signoff run
signoff/tka.toml --only lock,design,bench,mutants,coverage``), and at
1.000 ns on the RTL of Release 1.3 the same 27 and 20, with the same three
survivors (17, 23 and 29). The three
survivors change no output of ``tka_top`` for any input from reset, for
the reasons below, so no testbench run can catch them. Each reason rests
on a condition inside the design, which an assertion in ``tb/invariants/``
states and which is proved or simulated as the second table shows.

.. list-table::
   :header-rows: 1
   :widths: 7 28 65

   * - mutant
     - change
     - why no output changes
   * - 17
     - ``u_insert.stage2_done_count[0]`` inverted at the register output, where the register's own hold path also reads it
     - The register loads at the end of cycle 1 of an operation and is read only in cycle 3, by the write of the node macro and by the forward to the next operation on the same slot. One hold lies between, and it inverts the bit back. In cycle 2 and while the engine is idle the inverted bit reaches the macro's write data, but the macro does not write then.
   * - 23
     - ``u_insert.stage2_node[113]`` stuck at 1, which is bit 3 of the winning leaf of node 23
     - Node 23 is the parent of leaves 14 and 15 (0b01110 and 0b01111), so the bit is 1 in every value that the node can hold. The initialization writes leaf 14, a replay writes 14 or 15, and every other write copies the row that was read. A row is read only for a slot that has been initialized, because records reach the engine only for active slots and the initialization enters the candidate queue ahead of them.
   * - 29
     - ``u_dot.running[22]``, the top bit of the 23-bit running sum, inverted
     - Inverting the top bit adds 2\ :sup:`22` modulo 2\ :sup:`23`. A kept score is the sum of exactly four beats at 32 lanes (eight at 16), so the additions cancel. A query without survivors sends a token of one beat (two at 16 lanes), whose score the mutant can get wrong, but its entry is not kept and the sorter never reads that score.

.. list-table::
   :header-rows: 1
   :widths: 7 55 38

   * - mutant
     - check
     - result
   * - 17
     - equivalence of the mutated RTL, synthesized, with the RTL of ``tka_top``, macros compared at their pins
     - not equivalent at ``u_insert.u_node.u_macro.wd_in[161]``, the done count in the write data of a cycle without a write (70 s)
   * - 17
     - the same with the three 64x256 macros simulated as memories
     - no answer in 600 s
   * - 17
     - ``tools/equiv_mutant.sh`` on ``tka_insert``, macros as memories
     - no answer in 300 s
   * - 17
     - the same job by hand with a budget of 600 s, once from every power-up state and once after a reset of ``rst_n``
     - no answer in either
   * - 17
     - ``held_row_used_one_cycle_after_load`` on ``tka_insert`` for every input, ``make bench-proof``
     - proved, in under a second
   * - 23
     - ``node23_holds_leaf_14_or_15`` on ``tka_insert`` for every input, given ``node23_read_as_written``, ``make bench-proof``
     - proved, in under a second
   * - 23
     - ``node23_read_as_written`` in every testbench run, ``make bench-invariants``
     - held in all 11 runs
   * - 29
     - ``kept_score_sums_every_beat`` in every testbench run, ``make bench-invariants``
     - held in all 11 runs
   * - 29
     - ``kept_score_sums_every_beat`` on ``tka_top`` with every instance but ``u_rerank`` and ``u_dot`` cut out, by hand, twice with different cuts
     - no answer in 900 s either time

The equivalence checker compares registers by behaviour. Mutant 17 holds a
bit that equals the RTL's in cycle 1, its complement in cycle 3 and either
value while idle, and the checker found no relation of that kind. The proof
of ``bench-proof`` runs SymbiYosys with ABC's PDR on ``tka_insert`` alone,
with its three macros cut out so that their read data is free. It covers
mutant 17 fully. For mutant 23 it covers the engine, and the claim that a
row is read only after the engine wrote it is simulated, not proved.
Mutant 29 rests on the argument and on the simulated assertion. Its proof
was stopped without an answer and is not run by any target.

``tools/equiv_mutant.sh`` proves a mutated copy of one module against the
RTL. Given the bound broadcaster of ``tests/cases/bound_after_completion.sed``
it reports the difference (exit 1) in about ten seconds. ``make bench-proof-cases`` shows
that the proof fails on ``invariant_back_to_back.sed`` and
``invariant_empty_nodes.sed``, each on the assertion it breaks, and
``make bench-cases`` shows the same for the simulated assertions and
``invariant_first_beat.sed``.

A fourth mutant was written by hand, since the draw does not hold it: the
bound broadcaster of ``bound_after_completion.sed`` can load a message for
a slot in the cycle in which the slot completes, and that message is first
presented one cycle after the completion. The rule of *Interface*, section
*Bound messages*, forbids it. The lifecycle run fails on it with
``bound message 0200 for slot 40 first presented 1 cycles after its
completion``, and the other ten runs pass it. ``make bench-cases`` repeats
this.

The mutant check of the sign-off run still reports 17, 23 and 29 as
survivors, since its own proof stops after about a minute. The bars are
met with them (26 of 30 are required).

ECO A
-----

The testbench checks the two behaviours of *Interface*, section Changes
between releases. The AXI memory model requires ``axi_arprot`` to be
0b010 in every cycle in which ``axi_arvalid`` is high, and the AHB master
requires bit 2 of every ``STATUS`` read to equal ``irq`` at the edge that
samples the read data. Directed reads in the ``errors`` run read
``STATUS`` with each error flag alone under each enable, so with ``irq``
high and low, after a flag's clear, and as the first access after
``hresetn`` and after ``rst_n``. The ``config`` run and the error-flag run
expect bit 2 in their whole-word checks. These checks run on the RTL and
on both netlists of every layout.

Release 1.4 made the change in metal only on the Release 1.3 layout, with
the RTL and testbench changes as patches applied to a copy, an edit script
on the released routed database, its own sign-off configuration, a DRC
window check over the edit and a slack report through it. All of these are
at the Release 1.4 commit, which builds that release (README, section
Status). On that commit the patched testbench failed every run on the
Release 1.3 RTL and on both Release 1.3 netlists, eleven runs first on the
protection check and ``random`` seed 4 first on the ``STATUS`` check
(``STATUS reads 00000503 with irq 1``).
