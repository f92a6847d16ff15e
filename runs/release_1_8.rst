Release 1.8
===========

Release 1.8 is Release 1.7's RTL, testbench, constraints and placement,
with global routes timed on the kit's extraction rules and a recovery
stage that keeps the routed layout's own setup as its floor and leaves
the drivers of memory inputs at their size. Its layout is run ``r20c``.

Release run of c124400
----------------------

Commit c124400 was cloned into an empty folder beside the project, with
an empty build folder, and built with ``make -j3 signoff`` (each tool at
eight threads) and an empty ``HOME``. The run took 2 h 32 min, beside a
CI run for its first 37 minutes, and ended with exit status 2. Its routed
and final DEFs are those of run ``r20c`` byte for byte. Sign-off of
``tka`` compared the record and passed it::

   PASS  slack        42 of 42 items passed, 410 s
   PASS  bench        16 of 16 items passed, 918 s
   PASS  ir           2 of 2 items passed, 1428 s
   PASS  gatesim      24 of 24 items passed, 1480 s
   PASS  mutants      2 of 2 items passed, 1857 s
   OPEN  goals        10 of 12 items passed, 0 s
   PASS  record       31 of 31 items passed, 0 s
   SIGNOFF OPEN tka (not signed off): 28 passed; open: goals; not applicable: frozen, antenna, rebuilt, levels, faults

The goals are open on the two five-slot figures alone (2.1309 and 2.1038
against 2.02), which ``tb/pending`` lists. Setup is +2.9 ps at SS in
``func`` and +268.9 ps in shift, hold +11.7 ps at FF in both modes, static
drop 1.21% (8.49 mV), coverage 99.88% of lines and 99.51% of branches,
mutants 93% and 100% of control. The project's checks followed in the
same run:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - check
     - result on r20c
   * - global-route slack
     - PASS, 200 endpoints, median -0.8 ps, worst -28.2 ps, none outside
       45 ps
   * - per-layer R and C
     - PASS, worst layer 2.1%
   * - clock trees, SLVT, memory leads, path classes
     - PASS at SS, TT and FF; SLVT 5.23% synthesized and 1.88% routed;
       every memory inside its windows; 0 failing ``clk`` endpoints
   * - guard bands
     - 90% points of stage slack less routed slack: placement +45.7 ps
       (band 40), clock tree +30.6 ps (band 15)
   * - own drop run, default activity / workload activity
     - 2.59% and 2.70% / 0.89% to 0.92%
   * - power split
     - PASS: 12.42 mW of standard cells at TT against sign-off's 12.45
       mW, limit 12.7 mW; its bad-input cases failed as they must
   * - equivalence, scan shift, unknowns after reset
     - PASS on the placed and final netlists; 16 chains, 12,891
       flip-flops
   * - hand-off views, models against flat timing
     - PASS: every port within 5 ps in both modes at SS, TT and FF
   * - 850 MHz run
     - setup +178.9 ps at SS, hold +11.7 ps at FF
   * - hold buffers
     - PASS: 1,931 (limit 2,400)
   * - standard-cell area
     - FAIL: 9,097.9 um2 against 8,876 um2 (listed); spares 1.98% by
       count and 1.85% by area, every cell within 17.0 um of a cluster
   * - spare-cell ECO trial
     - ``SIGNOFF OPEN`` for ``tka_spare_trial``: 29 passed, frozen 12 of
       12 and record 31 of 31 among them, goals open as for ``tka``

The layout picture that the run drew is the README's byte for byte.
``.ci/run`` on a clean clone of c124400 with an empty ``HOME`` passed 11
stages with none failed, in 37 min 23 s beside the release run.

Global-route slack of Release 1.7
---------------------------------

The release run of Release 1.7 failed the global-route slack check on its
layout (run ``r19e``)::

   u_insert.u_node.u_macro/addr_in[1]	50.86	98.96	-48.10
   slack_correlation: FAIL 200 endpoints, median -1.9 ps, worst -48.1 ps, 1 outside 45 ps

The path runs from ``u_queue.read_ptr[1]`` into the node memory's
address. Timed on the global-route estimate and on the routed layout's
extraction, in ps:

.. list-table::
   :header-rows: 1

   * - part of the path
     - global route, table
     - global route, rules
     - routed
   * - launch clock, six levels
     - 294.9
     - 266.1
     - 269.6
   * - data path
     - 645.7
     - 635.1
     - 617.3
   * - memory clock, one buffer
     - 1076.5
     - 1068.2
     - 1070.9
   * - slack
     - 50.9
     - 82.0
     - 99.0

The estimate of the global routes took the per-layer table, whose values
are fitted on signal nets. The router spaces clock nets wider than signal
nets, so the 462 clock nets of ``r19e`` were estimated at 1.277 times
their extracted capacitance (median) against 1.154 for the signal nets,
and the first net of the tree read 35.9 fF for 29.9 fF. Every level of a
deep clock path then arrives late, and a memory's clock branch of one
buffer hardly at all, so register-to-memory paths read worse before
routing than after it. The table holds one pair of clock values, which
only placement estimates take.

Estimates on the global-routed database of r19e
-----------------------------------------------

The layout tool's estimate of the same global routes was written three
ways and timed by the project's check against the routed layout of
``r19e`` (``stage_slack.tcl`` and ``slack_correlation.tcl``):

.. list-table::
   :header-rows: 1

   * - estimate
     - clock nets, C ratio
     - signal nets, C ratio
     - check, 200 endpoints
     - worst of 1,000 endpoints
   * - per-layer table (Release 1.7)
     - 1.277
     - 1.154
     - FAIL, median -1.9 ps, worst -48.1 ps, 1 outside
     - -48.5 ps, 2 outside
   * - gcell centers, clock nets by the clock pair
     - 1.477
     - 1.453
     - FAIL, median -24.3 ps, worst -75.6 ps, 42 outside
     - not run
   * - kit's extraction rules
     - 1.112
     - 1.116
     - PASS, median -1.5 ps, worst -12.1 ps
     - -19.3 ps, none outside

The rules price each wire by its width, its neighbours and its vias, as
extraction does, so the clock nets no longer take the signal nets' values.
The flow now reads them where global routes are timed: the global-route
stage after its first routes, the route stage's list of critical nets,
and the check's global-route estimate. Placement, the clock tree,
recovery and the ECO stage keep the table, and the per-layer check still
judges it.

Layouts
-------

Runs ``r20a`` to ``r20c`` start from the clock-tree database of ``r19e``,
which the change does not touch, and run global routing to the end of
the flow.

.. list-table::
   :header-rows: 1

   * - run
     - change
     - routed setup
     - recovery
     - cells (um2)
     - result
   * - ``r19e``
     - Release 1.7
     - +28.2 ps
     - 3,653 to LVT, 2,347 smaller
     - 9,106.5
     - check-slack FAIL, -48.1 ps
   * - ``r20a``
     - global routes on the rules
     - +3.6 ps
     - none
     - 9,125.9
     - check-slack PASS, -28.2 ps; area over 9,106.5
   * - ``r20b``
     - and the recovery floor at the layout's own setup
     - +3.6 ps
     - 2,258 to LVT, 1,823 smaller
     - 9,096.2
     - node memory input 41.6 ps against 50 ps
   * - ``r20c``
     - and drivers of memory inputs keep their size
     - +3.6 ps
     - 2,258 to LVT, 1,726 smaller
     - 9,097.9
     - every check of the project passes but the listed area

On ``r19e`` the estimate's pessimism had made the global-route repair
leave the routed layout 28.2 ps of setup, which recovery spent on LVT
swaps and smaller cells down to its floor of 10 ps. With the rules the
global route sees the slack that routing gives, and ``r20a`` came out of
routing at +3.6 ps. The floor then refused every batch of recovery, and
2,460 SLVT cells and the cells that repair had sized up stayed. Recovery
now keeps the floor or the routed layout's own setup where that is
lower, as it already did for the memories' paths and for hold.

On ``r20b`` recovery took a BUFx3 that drives address bit 4 of the three
tree memories (37 fF, three pins) to BUFx2. The session kept the memory
floor, but once the net was routed again the node memory's input read
41.6 ps against its 50 ps margin::

   memory_leads: FAIL SS lead outside its setup window of 50.0 ps on u_insert.u_node.u_macro

The drivers of memory inputs now keep their size. On ``r20c`` the
memory paths read 68.8 ps after the first recovery pass.

Checks of r20c:

.. code-block:: text

   slack_correlation: PASS 200 endpoints, median -0.8 ps, worst -28.2 ps, 0 outside 45 ps
   rc_correlation: PASS unit values, worst layer 2.1% off extraction (limit 5%)
   memory_leads: PASS every memory's lead within its setup window of 50.0 ps at SS, registers' mean 269.2 ps
   memory_leads: PASS every memory's lead within its hold window of 10.0 ps at FF, registers' mean 155.6 ps
   vt_share: PASS SLVT 1.88% of 55200 standard cells without fill and taps (limit 25%)
   hold_buffers: PASS 1931 hold buffers at FF, medians by class, table in hold_buffers.tsv, limit 2400
   cell_area: FAIL 9097.9 um2 in 53888 cells, fill, taps, spares and their ties left out, over 8876 um2

The worst global-route endpoint is a sibling distance of the tree replay
(``u_insert.stage2_sib_dist[3]``), 32.0 ps at global route and 60.2 ps
routed. Its launch clock arrives 2.8 ps earlier at global route and its
data, after about 930 ps of logic, 26.6 ps later, which is the length
error of the global routes on the replay's long nets. The ECO stage added
or resized 109 cells and ended at setup +1.7 ps and hold +11.6 ps on its
extraction. The spares are unchanged: 82 clusters, 1.98% by count and
1.85% by area.

Sign-off of r20c
----------------

A whole sign-off run with ``--record`` on ``r20c`` wrote the record
(``runs/signoff.csv``) and ended::

   PASS  slack        42 of 42 items passed, 220 s
   PASS  bench        16 of 16 items passed, 772 s
   PASS  ir           2 of 2 items passed, 1236 s
   PASS  mutants      2 of 2 items passed, 1607 s
   OPEN  goals        10 of 12 items passed, 0 s
   SIGNOFF OPEN tka (not signed off): 27 passed; open: goals; not applicable: frozen, antenna, rebuilt, levels, faults, record

Setup is +2.9 ps at SS and hold +11.7 ps at FF. The goals are open on the
two five-slot insertion figures alone (2.1309 and 2.1038), as listed.

The spare-cell trial's edit (``tests/cases/spare_eco_trial.tcl``) was
applied to a copy of ``r20c``'s ECO database, as ``make spare-eco-trial``
does: 3 nets edited, 0 cells added, removed or resized, setup +1.7 ps and
hold +11.6 ps on its extraction. A whole sign-off run of the trial with
``--record`` wrote its record and ended::

   PASS  frozen       12 of 12 items passed, 251 s
   PASS  drc          3 of 3 items passed, 1690 s
   PASS  mutants      2 of 2 items passed, 1768 s
   OPEN  goals        10 of 12 items passed, 0 s
   SIGNOFF OPEN tka_spare_trial (not signed off): 28 passed; open: goals; not applicable: antenna, rebuilt, levels, faults, record

Open items
----------

- The guard bands were measured with the global routes estimated from
  the table. On ``r20c`` the 90% points read +45.7 ps at placement (band
  40), +30.6 ps after the clock tree (band 15) and +7.9 ps at global
  route (band 0). They have not been measured again on layouts built
  without bands under the rules.
- The routed layout leaves recovery little setup (+3.6 ps), so the
  final setup margin is small (+2.9 ps at sign-off).
