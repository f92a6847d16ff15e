Release 1.6
===========

Release 1.6 is Release 1.5 with the vector-ID store changed so that the
re-rank's survivor ID reads no longer take insertion slots while the
insertions stay in one ID macro, laid out again with the same outline,
pins, port budgets, cycle timing and limits, ``clk`` at 1.000 ns at SS.
Its layout is run ``r18c``.

Release run of 2e01c74
----------------------

Commit 2e01c74 was cloned into an empty folder beside the project, with
an empty build folder, and built with ``make -j3 signoff`` (each tool at
eight threads) and an empty ``HOME``. The run took 2 h 1 min and ended
with exit status 2, from the standard-cell area check alone, every other
target of the project's checks having passed. Its routed and final DEFs are those
of run ``r18c`` byte for byte, and the sign-off run compared the record
and passed::

   PASS  lock         3 of 3 items passed, 0 s
   PASS  placement    4 of 4 items passed, 38 s
   PASS  size         2 of 2 items passed, 56 s
   PASS  equiv        6 of 6 items passed, 169 s
   PASS  lvs          7 of 7 items passed, 241 s
   PASS  slack        42 of 42 items passed, 408 s
   PASS  routing      6 of 6 items passed, 1150 s
   PASS  coverage     3 of 3 items passed, 1152 s
   PASS  bench        16 of 16 items passed, 1216 s
   PASS  gatesim      24 of 24 items passed, 1627 s
   PASS  power        4 of 4 items passed, 1896 s
   PASS  drc          3 of 3 items passed, 1926 s
   PASS  ir           2 of 2 items passed, 2033 s
   PASS  mutants      2 of 2 items passed, 2050 s
   PASS  clocks       16 of 16 items passed, 2264 s
   PASS  goals        10 of 10 items passed, 0 s
   PASS  record       29 of 29 items passed, 0 s
   SIGNOFF PASS tka: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Setup is +2.5 ps at SS in ``func`` and +242.9 ps in shift, hold +10.8 ps
at FF in both modes, power 50.35 mW of which 38.02 mW in the memories,
static drop 1.17% (8.20 mV), coverage 99.88% of lines and 99.51% of
branches, mutants 90% and 100% of control. The project's checks followed
in the same run:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - check
     - result on r18c
   * - per-layer R and C, global-route slack
     - PASS: worst layer 3.4%; 0 of 200 endpoints outside 45 ps, worst
       -29.1 ps
   * - clock trees, SLVT, memory leads, path classes
     - PASS at SS, TT and FF; SLVT 5.23% synthesized and 1.81% routed;
       every memory inside its windows; 0 failing ``clk`` endpoints
   * - guard bands
     - 90% points of stage slack less routed slack: placement +31.4 ps
       (band 40), clock tree +12.8 ps (band 15)
   * - own drop run, default activity, x 1 / x 1.176
     - 2.66% / 2.67% (VSS)
   * - own drop run, workload activity
     - 0.83% to 0.87% (the workload simulated on the final netlist in
       1,500 s)
   * - power split (``power-split``)
     - PASS: 12.28 mW of standard cells at TT against sign-off's 12.33
       mW, limit 12.7 mW; the empty file and the wrong scope each failed
       as they must
   * - equivalence, scan shift, unknowns after reset
     - PASS on the placed and final netlists; 16 chains, 12,891
       flip-flops
   * - hand-off views, models against flat timing
     - PASS: every port within 5 ps in both modes at SS, TT and FF;
       nearest ``res_valid`` early clock-to-output in shift at SS, 3.4 ps
   * - 850 MHz run
     - setup +178.5 ps at SS, hold +10.8 ps at FF
   * - hold buffers
     - PASS: 1,914 (limit 2,400)
   * - standard-cell area (``cell-area``)
     - FAIL: 9,112.5 um2 against 8,876 um2; spares 1.83% by count and
       1.71% by area
   * - spare-cell ECO trial
     - ``SIGNOFF PASS`` for ``tka_spare_trial``, 30 checks, frozen and
       record among them

Cause
-----

The requirement is one insertion per two cycles, held to at most 2.02
cycles. An insertion reads the ID word of its root leaf in cycle 1 and
writes it in cycle 2, both on the macro that holds that leaf, and a
survivor ID read was granted only in a cycle in which the engine left its
macro free. While the accepted candidates kept replacing leaves of one
macro (leaf 5 again and again, or leaves 5 and 13 in turn), that macro
was busy in every cycle. Each survivor word on it waited eight cycles and
then stopped the engine for an operation slot, four slots in 64 at 32
lanes. The testbench case written for it measured, on the RTL of Release
1.5:

.. list-table::
   :header-rows: 1

   * - case, fabric latency 64
     - 32 lanes
     - 16 lanes
   * - leaf 5 replaced again and again
     - 2.140
     - 2.068
   * - leaves 5 and 13 in turn
     - 2.140
     - 2.068

Fix
---

The ID store keeps copies of the four different ID words that the engine
wrote last, least recently written replaced first. Every engine write
also goes to a copy, so the macros stay current and no copy is written
back, and an engine read whose word has a copy takes the copy and leaves
the macro to the re-rank. A review of the change (document *Design
review*, cases V1 to V8) found that queries filling their trees in step
keep four rounds on one macro and more words than the copies hold. The
macro of a word is therefore leaf bit 2 exchanged on slots of odd parity,
so queries on neighbouring slots write different macros. Insertions that
keep to one macro over more than four of its words, for instance five or
more queries of one slot parity filling in step, can still cost a slot
per survivor read, as the specification (section Vector ID store) states.
The pipeline model checks the copies (document *Protocol models*).

The workload run now ends with three cases (testbench README, figures
``cycles_per_insert_one_leaf``, ``cycles_per_insert_two_leaves`` and
``cycles_per_insert_fill_in_step``), each failing the run above 2.02, and
CI runs the workload at 16 lanes as well:

.. list-table::
   :header-rows: 1

   * - figure
     - 32 lanes
     - 16 lanes
   * - ``cycles_per_insert_one_leaf``
     - 2.0020
     - 2.0005
   * - ``cycles_per_insert_two_leaves``
     - 2.0020
     - 2.0005
   * - ``cycles_per_insert_fill_in_step``
     - 2.0000
     - 2.0000
   * - ``cycles_per_insert`` (workload)
     - 2.0000
     - 2.0000

The figures above 2.000 come from the window's edges, one beat of four
candidates in about 2,000 cycles. Each case was seen to fail on a copy of
the RTL with one fault, at 32 lanes: with engine reads kept off the copies
the one-leaf and two-leaf figures read 2.1309, and without the exchange on
odd slots the fill in step read 2.1220, while the other figures stayed
within 2.02.

Layouts
-------

.. list-table::
   :header-rows: 1

   * - run
     - change
     - result
   * - ``r18a``
     - four copies, macro by leaf bit 2
     - memory leads fail at SS on the node memory (in 47.1 ps):
       recovery's first pass held the memory paths at its 50 ps floor and
       its new routes took them 2.9 ps lower
   * - ``r18b``
     - macro exchanged on odd slots; recovery holds the memory paths 5 ps
       above their margin
     - memory leads fail again (node memory out 49.7 ps), 5.5 ps below the
       first pass's floor
   * - ``r18c``
     - guard of 10 ps
     - node memory out 50.9 ps, every memory inside its windows; release
       layout

A whole sign-off run with ``--record`` on r18c gave ``SIGNOFF PASS`` for
``tka`` (28 checks): setup +2.5 ps at SS in ``func`` and +242.9 ps in
shift, hold +10.8 ps at FF in both modes, 9,268.7 um2 of sign-off's cell
area, 50.59 mW in all of which 38.00 mW in the memories, static drop
1.20%. The record was written again afterwards for the bench and power
figures of the longer workload run.

Against Release 1.5
-------------------

.. list-table::
   :header-rows: 1

   * - figure
     - Release 1.5 (r17b)
     - Release 1.6 (r18c)
   * - synthesized cells
     - 45,573
     - 46,496
   * - registers
     - 12,331
     - 12,895
   * - standard-cell area without fill and spares
     - 8,866.0 um2
     - 9,112.5 um2
   * - hold buffers
     - 1,559
     - 1,914
   * - SLVT share, routed
     - 2.25%
     - 1.81%
   * - setup at SS / hold at FF
     - +3.0 / +10.5 ps
     - +2.5 / +10.8 ps

The 564 added registers are the copies (four words of 128 bits, their
tags, valid bits and order) and the registered hit. In the layout they are
571 scan flip-flops of 0.3645 um2 each, 208 um2, and their read
multiplexer lies on the engine's merge.

Open items
----------

- The standard-cell area is 9,112.5 um2 against the target of 8,876 um2
  set for Release 1.5, 236.5 um2 over, of which the copies take about
  230 um2. It stands in ``tb/pending``. No attempt to recover it was
  made in this release.
- Insertions that keep to one ID macro over more than four of its words
  can still cost a slot per survivor read (2.13 cycles per insertion at
  32 lanes by the specification's count), since each copy holds one word.
- One repair buffer, ``rebuffer2705`` at (126.3, 168.2) by the notch
  corner in the top of the west leg, lies 28.6 um from its nearest spare
  cluster, against 20 um; the other 53,943 cells lie within 20 um (99%
  within 13.7 um). The spare plan was not set again for this layout. It
  stands in ``tb/pending``.
- The memories' paths keep their margin through recovery by a guard fixed
  from two runs; no stage before recovery holds them.
