Release 1.7
===========

Release 1.7 is Release 1.6 with two more insertion-rate cases in the
testbench, the insertion rate beside survivor reads listed as missed for
streams over more than four words of one ID macro, and a new layout (run
``r19e``) with a spare plan that covers every square holding a cell and
an ECO stage that repairs hold to 11.5 ps. The RTL, synthesis,
constraints, outline, pins and port budgets are those of Release 1.6.

Release run of 438442c
----------------------

Commit 438442c was cloned into an empty folder beside the project, with
an empty build folder, and built with ``make -j3 signoff`` (each tool at
eight threads) and an empty ``HOME``. The run took 1 h 57 min and ended
with exit status 2. Its routed and final DEFs are those of run ``r19e``
byte for byte. Sign-off of ``tka`` compared the record and passed it::

   PASS  slack        42 of 42 items passed, 498 s
   PASS  bench        16 of 16 items passed, 648 s
   PASS  gatesim      24 of 24 items passed, 1282 s
   PASS  mutants      2 of 2 items passed, 1459 s
   PASS  clocks       16 of 16 items passed, 1677 s
   OPEN  goals        10 of 12 items passed, 0 s
   PASS  record       31 of 31 items passed, 0 s
   SIGNOFF OPEN tka (not signed off): 28 passed; open: goals; not applicable: frozen, antenna, rebuilt, levels, faults

The goals are open on the two five-slot figures alone (2.1309 and 2.1038
against 2.02), which ``tb/pending`` lists. The project's checks followed
in the same run:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - check
     - result on r19e
   * - per-layer R and C, global-route slack
     - per-layer PASS, worst layer 2.4%; global-route slack FAIL, 1 of
       200 endpoints outside 45 ps (-48.1 ps, listed)
   * - clock trees, SLVT, memory leads, path classes
     - PASS at SS, TT and FF; SLVT 5.23% synthesized and 1.49% routed;
       every memory inside its windows; 0 failing ``clk`` endpoints
   * - guard bands
     - 90% points of stage slack less routed slack: placement +32.5 ps
       (band 40), clock tree +11.8 ps (band 15)
   * - own drop run, default activity / workload activity
     - 2.64% and 2.80% / 0.90% to 0.92% (the workload simulated on the
       final netlist in 1,820 s)
   * - power split (``power-split``)
     - PASS: 12.43 mW of standard cells at TT against sign-off's 12.46
       mW, limit 12.7 mW; the empty file, the wrong scope and a limit of
       1 mW each failed as they must
   * - equivalence, scan shift, unknowns after reset
     - PASS on the placed and final netlists; 16 chains, 12,891
       flip-flops
   * - hand-off views, models against flat timing
     - PASS: every port within 5 ps in both modes at SS, TT and FF
   * - 850 MHz run
     - setup +179.3 ps at SS, hold +11.6 ps at FF
   * - hold buffers
     - PASS: 1,991 (limit 2,400)
   * - standard-cell area (``cell-area``)
     - FAIL: 9,106.5 um2 against 8,876 um2 (listed); spares 1.98% by
       count and 1.85% by area
   * - spare-cell ECO trial
     - ``SIGNOFF FAIL`` for ``tka_spare_trial``: 28 passed, frozen 12 of
       12 among them, goals open as for ``tka``, and the record failed on
       the bench figures alone

The trial's record still held Release 1.6's bench figures, so it failed
on ``bench_cycles`` (71,638 against 47,674 recorded) and on the two
five-slot figures, which had no row. A bench run of the trial with
``--record`` on the release run's trial layout wrote them (commit
079c175), and bench with the record check then passed 16 of 16 items.
The whole trial was not run again after that.

Insertion beside survivor reads over five words
-----------------------------------------------

The workload run now ends with five cases of insertion beside the
re-rank's survivor ID reads. The two new ones load slots 17, 18, 20, 23
and 24, whose slot numbers have even parity, so a given leaf of all five
lies in one ID macro in five different words. In
``cycles_per_insert_five_slots_one_leaf`` each slot keeps its worst leaf
at leaf 5 and the stream's candidates go to the five slots in turn, and in
``cycles_per_insert_five_slots_in_step`` every candidate replaces the next
leaf of its slot, the five slots moving through their leaves together.
Both measure over the 512 survivor reads of slots 1 to 16.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - case
     - 32 lanes
     - 16 lanes
     - limit
   * - ``one_leaf``
     - 2.0020
     - 2.0005
     - 2.02
   * - ``two_leaves``
     - 2.0020
     - 2.0005
     - 2.02
   * - ``fill_in_step``
     - 2.0000
     - 2.0000
     - 2.02
   * - ``five_slots_one_leaf``
     - 2.1309
     - 2.0640
     - 2.02, missed
   * - ``five_slots_in_step``
     - 2.1038
     - 2.0466
     - 2.02, missed

Five words visited in turn are one more than the four copies hold, and
the least recently written copy is replaced first, so every insertion
misses its copy. A missed insertion reads its word in cycle 1 and writes
it in cycle 2 on the same macro, which is then busy in every cycle. Each
survivor word on that macro waits eight cycles and stops the engine for
one operation slot, four slots in every 64 for a query of 32 survivors at
32 lanes (128/60 = 2.13 cycles per insertion by count).

No change to the ID store mends this within the two 256 x 128 ID macros
that the requirements name. They are single ported and have no write
mask, so an insertion into a word that is held nowhere else costs a read
and a write of its macro, and a stream at one insertion per two cycles
then fills that macro. Only a word held in registers can spare the read,
and a stream can always spread over more words of one macro than any
register copy holds, up to 256 of them. More copies, another replacement
order or another exchange of macros would move the failing streams, not
remove them. The specification's section Vector ID store states the miss
once, the interface's engine-timing rule names these streams, and the
target table gives the worst figure measured, 2.1309 cycles at 32 lanes.

The two new cases do not fail the workload run on the rate, so that the
run's other checks stay live. Sign-off goals of 2.02 bound both figures,
and ``tb/pending`` lists them, so sign-off of ``tka`` ends ``SIGNOFF
OPEN`` on the goals alone. At 16 lanes ``make lanes16-figures``, which CI
runs, holds all five figures to 2.02 or to a listed row, and fails on an
unlisted miss (its case of 2.0650 without a row failed as it must). With
the stream sent to slot 17 alone, in a copy of the bench, the one-leaf
case read 2.0005 at 16 lanes, and the run failed on leaves of the other
four slots that were never replaced.

Area and spare reach
--------------------

The copies of Release 1.6 had taken the standard-cell area 236.5 um2 over
its target of 8,876 um2 (run ``r18c``, 9,112.5 um2), and one repair
buffer lay 28.6 um from its nearest spare cluster.

.. list-table::
   :header-rows: 1
   :widths: 12 58 15 15

   * - run
     - change
     - area, um2
     - kept
   * - ``r18c``
     - Release 1.6
     - 9,112.5
     -
   * - ``r19a``
     - synthesis at the highest effort (45,906 cells, 17,565.3 um2 with
       macros by its estimate, against 17,614.8); a spare cluster in every
       22 um square that holds a cell at global placement
     - 9,048.6
     - no
   * - ``r19b``
     - r19a with guard bands of 5 ps at placement and after the clock
       tree, the 90% points of the bands' basis layout ``r17e``
     - 9,079.6
     - no
   * - ``r19c``
     - r19a's routed layout recovered with cells sized down from 15 ps of
       setup in place of 40
     - 9,048.7
     - no
   * - ``r19d``
     - r19a with the ECO stage repairing hold to 11.5 ps
     - 9,048.7
     - no
   * - ``r19e``
     - r19d with synthesis at medium effort, as in Release 1.6
     - 9,106.5
     - release

Placement of ``r19b`` came out 23 um2 smaller than ``r19a``'s, but its
routed layout read -3.8 ps before recovery, and the repairs after the
clock tree and at global route took more than placement had saved
(9,349.6 um2 with spares at global route against 9,272.8). Recovery of
``r19c`` offered 1,995 cells against 1,933 and took 1,850 against 1,813,
which moved nothing.

Synthesis at the highest effort was not kept either. Its routed layouts
put other nets on the top layers, and the per-layer check (``make
check-rc``) on ``r19d`` read the median extracted capacitance 7.6% off the
wire table on M6 and 5.4% on M7, against 5% (3.4% on ``r18c``)::

   M6       1328    0.996    0.99 to 1.00     0.924    0.73 to 1.40   fail
   M7        628    0.996    0.99 to 1.00     1.054    0.84 to 1.46   fail
   rc_correlation: FAIL unit values, worst layer 7.6% off extraction (limit 5%) on M6, M7

With medium effort again, ``r19e`` reads 2.4% at worst. The area left over
the target is that of the copies' 571 scan flip-flops and their read
multiplexer, so the target stays listed at 9,106.5 um2, 230.5 um2 over,
after three attempts.

The spare plan placed a cluster only in squares that held 12 cells or more
at global placement. The repair buffer of ``r18c`` stood at the top of the
west leg by the notch corner, in a square that had held one cell. With a
cluster in every square that holds a cell, ``r19e`` has 82 clusters (1.98%
of the other cells by count, 1.85% by area), and every cell within
17.0 um of one.

Hold at FF on r19a
------------------

Sign-off of ``r19a`` read hold +9.7 ps at FF, on ``axi_rdata[26]`` into
``u_rerank.skid_data[0][26]``, below the block's 10 ps. The ECO stage had
read the same path at 10.55 ps. Its session holds the slow and the fast
corner, and the port budgets, which count from the registers' mean clock
arrival, read port-input hold at FF that much better there than a session
of the fast corner alone, which gave 9.73 ps as sign-off did. The ECO
stage now repairs hold to 11.5 ps. On ``r19d`` it added or resized 18
cells, and a one-corner session read +11.0 ps at FF. On ``r19e`` it added
or resized 51 cells.

Sign-off of r19e
----------------

A whole sign-off run with ``--record`` on ``r19e`` wrote the record
(``runs/signoff.csv``) and ended::

   PASS  slack        42 of 42 items passed, 287 s
   PASS  bench        16 of 16 items passed, 542 s
   PASS  gatesim      24 of 24 items passed, 1678 s
   PASS  ir           2 of 2 items passed, 1735 s
   PASS  mutants      2 of 2 items passed, 1881 s
   PASS  clocks       16 of 16 items passed, 2052 s
   OPEN  goals        10 of 12 items passed, 0 s
           fail bench_cycles_per_insert_five_slots_one_leaf: 2.1309 (at most 2.02) [open: ...]
           fail bench_cycles_per_insert_five_slots_in_step: 2.1038 (at most 2.02) [open: ...]
   SIGNOFF OPEN tka (not signed off): 27 passed; open: goals; not applicable: frozen, antenna, rebuilt, levels, faults, record

Setup is +3.3 ps at SS in ``func`` and +255.4 ps in shift, hold +11.6 ps
at FF in both modes (``qry_data[252]`` into the query-word register),
power 50.48 mW, static drop 1.18% (8.23 mV), coverage 99.88% of lines
and 99.51% of branches, mutants 93% and 100% of control. The project's
checks on the same layout: per-layer R and C 2.4% at worst, memory leads
inside their windows at SS and FF, no failing ``clk`` endpoint, SLVT
5.23% synthesized and 1.49% routed, 1,991 hold buffers, 9,106.5 um2 of
standard cells (over the target), guard-band points +32.5 ps at placement
(band 40) and +11.8 ps after the clock tree (band 15). The global-route
slack check failed on one endpoint of 200::

   u_insert.u_node.u_macro/addr_in[1]	50.86	98.96	-48.10
   slack_correlation: FAIL 200 endpoints, median -1.9 ps, worst -48.1 ps, 1 outside 45 ps

Global route's estimate put 25 ps more on the launching register's
six-level clock path (``u_queue.read_ptr[1]``) than routing did, 28 ps
more on the data path and only 6 ps more on the node memory's own clock
branch of one buffer, so the path reads 48 ps worse before routing. It is
listed in ``tb/pending``; no attempt at it has been made. The power
split, the 850 MHz run, the hand-off views, the drop runs of the project
and the spare-cell trial were not run on ``r19e`` before the release run.
