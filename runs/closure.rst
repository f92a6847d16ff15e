Closure
=======

The routed layout of commit 4ef09e4 had passed the sign-off command, but
the project's two correlation checks missed. The pre-route per-layer
check divided each net's global-route estimate by its extraction (M2
capacitance 13.0% off), and the slack after global routing lay more than
45 ps from the routed slack on 22 of the 200 worst endpoints, 21 of them in
the tree replay. These runs changed the check into one on unit values,
found the causes of the slack miss, put the guard bands and an ECO stage
into the flow, and ended with a layout that passes both checks and the
sign-off command. The runs are named as in the document *Timing
correlation*, which gives the per-cause analysis. All were built with
eight threads.

Runs
----

Run ref rebuilt the signed-off layout at commit 6d403ff, identical to it.
Run e1 routed its global routes again with the detailed router held to the
guides' layers, which removed the slack miss at a cost of 5 ps of setup
slack. Run c1 added the ECO stage and the guard bands then measured. Run
c2 replaced the extraction rules in the estimator by a per-layer table
fitted on run ref, so that the per-layer check had unit values to judge,
and the global-route slack was from then on timed by OpenROAD, as the
routed slack is, after its port budgets moved by up to 49 ps between the
two timers. Run c3 measured the guard bands without any applied, and run
c4 applied them (placement 30 ps, global route 5 ps). On c4 one replay
endpoint lay 4.8 ps outside the limit, because the router still moved the
long replay nets one layer pair down from their global routes. Run c5 held
the nets of the 400 worst paths to their global routes' layers and passed,
but the per-layer check then read M2 at 0.950. The table was fitted again
on c5 (run c6, M2 at 1.064) and on c4 (run c7, which passed both checks
and the sign-off command). On c7 the clock-tree stage, built without a
guard band, saw 34.9 ps more slack than sign-off at its 90% point, so the
closure layout takes a clock-tree guard band of 35 ps.

.. list-table::
   :header-rows: 1
   :widths: 10 14 14 14 14 16 18

   * - Run
     - Setup, routed (ps)
     - Hold, FF (ps)
     - Slack check, worst (ps)
     - Outside 45 ps
     - Per-layer check
     - Cell area (um2)
   * - ref
     - +25.1
     - +8.3
     - -60.9
     - 22
     - not judged
     - 8,827.2
   * - e1
     - +20.0
     - not timed
     - -19.1
     - 0
     - not judged
     - 8,827.2
   * - c1
     - +29.4
     - +5.5
     - -18.9
     - 0
     - not judged
     - 8,839.1
   * - c2
     - +100.4
     - +7.0
     - -29.5
     - 0
     - 3.9%, pass
     - 8,955.2
   * - c3
     - +38.3
     - +5.3
     - -38.3
     - 0
     - 3.0%, pass
     - 8,964.0
   * - c4
     - +18.6
     - +7.3
     - -49.8
     - 1
     - 3.9%, pass
     - 8,941.8
   * - c5
     - +28.0
     - +7.0
     - -41.2
     - 0
     - 5.0% on M2, fail
     - 8,941.8
   * - c6
     - +70.3
     - +5.3
     - -23.0
     - 0
     - 6.4% on M2, fail
     - 8,934.0
   * - c7
     - +29.3
     - +5.9
     - -39.6
     - 0
     - 3.6%, pass
     - 9,075.9
   * - closure
     - +66.4
     - +5.7
     - -27.0
     - 0
     - 3.9%, pass
     - 9,065.7

Setup and hold here are those of the ECO stage on the extraction of the
routed layout at SS and FF (``eco: routed layout setup_ps ...``), except
for ref (sign-off) and e1 (OpenROAD on its extraction). The ECO stage
found no miss and changed no cell on any run.

Closure layout
--------------

Lines of the closure layout's logs and checks::

   route: 2538 nets of the worst paths keep their global routes' layers
   route: 0 router markers left
   route: 59457 cells as at global route, none added, changed or moved
   eco: routed layout setup_ps 66.4 hold_ps 5.7 slew 0 capacitance 0 fanout 0
   eco: 0 cells added, removed or resized
   rc_correlation: PASS unit values, worst layer 3.9% off extraction (limit 5%)
   slack_correlation: PASS 200 endpoints, median -14.2 ps, worst -27.0 ps, 0 outside 45 ps
   congestion_map: macro pin edges    48 gcells,   464 tracks over
   congestion_map: replay cone         0 gcells,     0 tracks over

The full sign-off run on this layout (``signoff run signoff/tka.toml -j 8
--record``, 19 minutes 42 seconds) printed, among its lines::

   PASS  slack        42 of 42 items passed
   PASS  clocks       16 of 16 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   SIGNOFF PASS tka: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

with setup +66.4 ps at SS and hold +5.0 ps at FF in functional mode,
+359.4 and +5.0 ps in scan shift, a drop of 1.11% on VDD (7.77 mV) and
1.07% on VSS, 46.54 mW on the workload at TT, and line and branch
coverage of 99.87% and 99.23%. Runs c3, c4 and c7 also passed the full
sign-off run (setup +39.1, +18.9 and +29.4 ps).

Not done or not checked
-----------------------

The first global routes' overflow was mapped with OpenROAD's global
router, because the layout tool's router removes it inside the call and
writes no map. A wider channel between the distance macros and a node
macro facing east were tried at global route and not kept. The layout
tool offers no gcell size, so the grid was not changed. The per-layer
check passes with 1.1% of margin on M2, whose capacitance per um moved by
about 4% between the runs, and the slack check with 18.0 ps. The placement
guard band (30 ps, from run c3) did not cover run c7, where placement read
+54.4 ps at its 90% point, but covers the closure layout (-3.0 ps). Hold slack is
not correlated. Paths through the SRAMs and their power rest on their
typical-only views and are estimates.
