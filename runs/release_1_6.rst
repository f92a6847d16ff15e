Release 1.6
===========

Release 1.6 is Release 1.5 with the vector-ID store changed so that the
re-rank's survivor ID reads no longer take insertion slots while the
insertions stay in one ID macro, laid out again with the same outline,
pins, port budgets, cycle timing and limits, ``clk`` at 1.000 ns at SS.
Its layout is run ``r18c``.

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
candidates in about 2,000 cycles.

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
  230 um2. It stands in ``signoff/pending``. No attempt to recover it was
  made in this release.
- Insertions that keep to one ID macro over more than four of its words
  can still cost a slot per survivor read (2.13 cycles per insertion at
  32 lanes by the specification's count), since each copy holds one word.
- The memories' paths keep their margin through recovery by a guard fixed
  from two runs; no stage before recovery holds them.
