Timing correlation
==================

The flow makes its timing decisions on estimates: wire values per layer
before routing, global routes before detailed routing and ideal clocks
before the tree. Sign-off times the routed layout with parasitics that the
kit's rules extract. Four scripts hold the estimates to extraction and
report the clock trees and the SLVT share, and the guard bands of the
flow are derived from the same comparison.

The figures below come from the layout of commit f347608 (LANES=32 on
the 256.5 x 171 um outline), unless a table names another run. Its
synthesized netlist has 46,250 cells, and its routed layout 56,051
standard cells, 4,380 taps, 62,710 fill and decap cells and the seven
SRAM macros. The checks were run on a copy of that layout, extracted as
sign-off extracts it. The run before it, on an earlier outline, serves as
a second sample where its figures are still comparable.

Estimates
---------

The flow's RC script (``flow/wire_rc.tcl``) is read by every stage from
placement on. It sources the platform's RC script, moves the clock
estimates to M5, gives M8 and M9 a resistance for the drop analysis, and
then has the layout tool estimate from the kit's extraction rules
(``rcx_patterns.rules``). That last command is the layout tool's own, so
it is kept in ``tools/estimates.tcl``. With the rules in force, the
per-layer values that the platform's script sets are no longer used for
signal wires, and the rules decide what an estimate gives.

Extraction
----------

``scripts/extract.tcl`` reads the routed DEF in OpenROAD and extracts it
with the same rules, one model for every corner. The rules and the
technology LEF hold no via resistance, so each cut layer first takes the
value that the platform's RC script sets for estimates (17.2 ohm on V1 to
V3, 11.8 on V4 and V5, 8.2 on V6 and V7, 6.3 on V8). The sign-off run
extracts the same way, and on commit f347608 its SPEF
(``parasitics/SS.spef`` in its output folder) differed from the check's
only in the date line. It can be given to the checks with ``CORR_SPEF``.

Per-layer R and C
-----------------

The specification requires the per-layer resistance and capacitance that
the flow uses before routing to lie within 5% of extraction, as a median
over routed nets. The check compares the flow's own pre-route estimate
with extraction, net by net. ``scripts/stage_slack.tcl`` loads
``groute.odb`` in the layout tool, sources the flow's RC script exactly
as the stages do, estimates parasitics from the global routes and writes
them as a SPEF. ``scripts/wire_lengths.tcl`` walks the routed wires of
every net and writes its length on each layer and its vias per cut layer.
``scripts/rc_correlation.tcl`` then divides each net's estimated total
resistance and capacitance by its extracted ones.

A net is judged when it is a plain signal net (no clock, no non-default
rule) of 2 to 64 pins with at least 5 um of routed wire. It is counted
under the layer that carries most of its routed length. The check fails
when the median ratio of resistance or capacitance on a signal layer (M2
to M7) lies outside 0.95 to 1.05, or when a layer has fewer than 20
judged nets. M1 carries only pin access here and is judged only where 20
nets run mostly on it. Each ratio below is the estimate over extraction.

.. list-table::
   :header-rows: 1

   * - Layer
     - Nets
     - R ratio, median
     - R ratio, 10% to 90%
     - C ratio, median
     - C ratio, 10% to 90%
   * - M2
     - 1,495
     - 0.948
     - 0.77 to 1.15
     - 1.151
     - 0.97 to 1.45
   * - M3
     - 5,305
     - 0.914
     - 0.77 to 1.06
     - 1.102
     - 0.95 to 1.30
   * - M4
     - 5,415
     - 0.943
     - 0.79 to 1.15
     - 1.051
     - 0.89 to 1.24
   * - M5
     - 3,465
     - 0.948
     - 0.78 to 1.27
     - 1.001
     - 0.84 to 1.19
   * - M6
     - 1,843
     - 0.994
     - 0.85 to 1.27
     - 1.025
     - 0.87 to 1.19
   * - M7
     - 1,113
     - 1.100
     - 0.88 to 1.54
     - 0.998
     - 0.83 to 1.16

``rc_correlation: FAIL worst layer 15.1% off extraction (limit 5%) on M2,
M3, M4, M5, M7``. 18,636 nets were judged of 59,568 routed.

The misses come from the global routes rather than from the rules'
unit values. Measured by the layout tool's wire length report, the global
route of a judged net is 1.18 times its routed length (median, 1.05 and
1.51 at the 10% and 90% points), and 1.32 times on nets that route mostly
on M2, where gcell-level pin access counts most. That report adds one
gcell per wire, so the estimator's own lengths lie somewhat lower, and its
capacitance per reported length is 0.84 to 0.94 of the extracted value per
routed length. The resistance is low on M2 to M5 because the detailed
routes have more vias than the global routes (0.87 as many, median) and
each V1 to V3 cut adds 17.2 ohm. Only 49% of the judged nets have the same
main layer in both. Of the nets that route mostly on M7, 505 also run
mostly on M7 at global route and read 1.005 in resistance, while 588 run
mostly on M2 to M5 there and read 1.229, which gives the 1.10 of M7.

The misses are therefore not a matter of unit values, and a table of
per-layer values would not mend them. Such a table, fitted to the
extracted medians, also passed only on the layout that it came from.

Slack after global routing
--------------------------

The specification requires the slack after global routing, with the
guard band removed, to lie within 45 ps of the extracted post-route slack
on the 200 worst setup endpoints. ``scripts/stage_slack.tcl`` runs in the
layout tool on ``groute.odb``. It reads only ``flow/setup.tcl`` (slow
corner), the constraints and the flow's RC script, with propagated
clocks, estimates parasitics from the global routes, and lists the 200
worst setup endpoints over all path groups (recovery checks left out). No
stage script is read, so the slack carries no stage margin. The flow
applies no timing guard band at global route in any case: the
constraints' uncertainty and derates are the ones that sign-off uses,
and the repair margins of the flow bound slew and capacitance only. The
worst slack that the check lists (6.7 ps) matches the 7 ps that the
global-route stage reported for itself. ``scripts/slack_correlation.tcl``
times the same endpoints on the routed layout with the extracted SPEF in
OpenROAD, as sign-off does, and fails when any endpoint differs by more
than 45 ps or cannot be found.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Commit f347608
     - Run before
   * - endpoints compared
     - 200
     - 200
   * - median, global route less routed
     - -16.7 ps
     - -24.8 ps
   * - 10% and 90% points
     - -52.1 and -7.3 ps
     - -33.1 and -10.4 ps
   * - worst endpoint
     - -60.6 ps
     - -55.7 ps
   * - endpoints outside 45 ps
     - 23
     - 1
   * - verdict
     - FAIL
     - FAIL

``slack_correlation: FAIL 200 endpoints, median -16.7 ps, worst -60.6
ps, 23 outside 45 ps``. Of the 23 endpoints, 22 lie in one cone of the
insertion engine, the tree replay: ``u_insert.stage2_accept`` (-60.6
ps), the 16 bits of ``u_insert.stage2_level2_dist`` (-55.6 to -56.7 ps)
and five bits of ``u_insert.stage2_level2_leaf`` (-51.8 to -52.4 ps). The
other is ``u_dot.product[25][11]`` (-45.5 ps), and the next endpoint lies
at -37.7 ps.

At global route the worst path into ``u_insert.stage2_level2_dist[1]``
starts at ``u_insert.stage2_accept`` and has 54.2 ps of slack. Timed on
the routed layout, the same path has 114.9 ps. Its data arrival is 49.6
ps earlier when routed and the capture clock 11.1 ps later. The path
crosses 24 nets with 67.9 fF at global route and 53.5 fF extracted
(1.27 times, against 1.06 for the median judged net). The global routes
of its nets are 1.20 times their routed length in sum, and the long
multi-pin nets of the cone carry most of it (102.6 against 93.0 um on
``net2160``, 75.8 against 67.8 um on ``net7682``, 54.7 against 46.0 um on
``_015140_``). Ten of its 24 nets have another main layer at global route.

Over the whole layout the global routes add up to 713,516 um (the global
router's own total) against 584,416 um of routed signal and clock wire,
1.22 times. A global route runs between gcell centres and overshoots the
routed wire near each pin, so the excess is largest on short nets (1.27
times the routed length on nets of 5 to 10 um, 1.04 on nets over 80 um).
The first global routes also overflowed 7,099 tracks on 3,117 gcell
edges before rerouting, and the detours that removed the overflow add
length. Where those edges lie was not mapped against the replay logic.
The cause of the miss is therefore the extra length and the other layers
of the global routes, which weigh most on the replay cone with its many
buffered multi-pin nets. No guard band covers it, and the rules cannot
see it.

No well-founded setting of the estimator was found that corrects the
lengths of the global routes. Two settings that the layout tool offers
for global-route estimates were tried with the rules in force, each on
its stated purpose: per-layer factors for lone and crowded wires, and
routes pulled taut to the pins instead of gcell centres. Both left the
estimate unchanged, byte for byte. Estimating with the platform's layer
values instead of the rules was worse on an earlier layout (a median of
-33.2 ps). The estimates were therefore not changed, and the miss is
listed as pending.

Guard bands
-----------

The same comparison, run on the placed and the clock-tree databases,
gives the guard bands. A positive difference means the stage saw more
slack than sign-off, which a guard band must cover. The basis of each
guard band is the 90% point of the difference on the layout of commit
f347608, rounded up to 5 ps and never below zero.

.. list-table::
   :header-rows: 1
   :widths: 12 10 26 26 26

   * - Stage
     - Guard band
     - Run and estimate
     - Commit f347608, stage less routed
     - Run before
   * - synthesis
     - none
     - not measured
     - the synthesis script writes no endpoint list
     - not measured
   * - placement
     - 40 ps
     - ``placed.odb``, ideal clocks, placement estimates
     - median -4.0, 90% point +39.9, largest +94.3 ps
     - median -5.1, 90% point +16.5, largest +27.8 ps
   * - clock tree
     - 35 ps
     - ``cts.odb``, propagated clocks, placement estimates
     - median -10.2, 90% point +34.5, largest +49.6 ps
     - median -29.0, 90% point -14.2, largest -3.4 ps
   * - global route
     - 0 ps
     - ``groute.odb``, propagated clocks, global-route estimates
     - median -16.7, 90% point -7.3, largest -1.5 ps
     - median -24.8, 90% point -10.4 ps

The flow adds no guard band at present: no stage sets extra uncertainty,
derate or repair margin, and the synthesis script sets none. The
placement and clock-tree figures rose by 23 and 49 ps at the 90% point
between the two runs, so the guard bands must be measured again after
changes to placement or repair before the flow takes them. The largest
difference at both stages is ``u_dot.product[25][13]``, which the
placement estimate saw 94.3 ps better than sign-off. The later stages'
setup repairs improve the worst endpoints after they are listed, which
is part of every difference here. The synthesis estimate (worst slack
-258.5 ps, with ideal clocks and fan-out wires before any repair) was
not compared endpoint by endpoint.

Clock trees
-----------

``scripts/clock_report.tcl`` gives the insertion delay and skew of each
clock over all its sinks, the macros' clock pins included, on the routed
layout with propagated clocks, one session per corner with the extracted
SPEF. Insertion delay is the late arrival of the rising edge at each sink,
with the constraints' derates, and skew is the spread of those arrivals.
The check fails when a register or macro clock pin is reached by no clock.
The figures are those of commit f347608.

.. list-table::
   :header-rows: 1

   * - Clock
     - Corner
     - Sinks
     - Insertion (ps)
     - Mean (ps)
     - Skew, all sinks (ps)
     - Skew, registers (ps)
     - Macros (ps), estimates
   * - clk
     - SS
     - 12,171
     - 252.1 to 285.1
     - 268.5
     - 33.0
     - 33.0
     - 262.8 to 279.1
   * - clk
     - TT
     - 12,171
     - 181.1 to 209.1
     - 194.6
     - 28.0
     - 28.0
     - 190.5 to 204.6
   * - clk
     - FF
     - 12,171
     - 142.9 to 167.1
     - 154.7
     - 24.1
     - 24.1
     - 150.2 to 164.0
   * - hclk
     - SS
     - 140
     - 136.3 to 140.4
     - 137.7
     - 4.1
     - 4.1
     - none
   * - hclk
     - TT
     - 140
     - 99.5 to 102.0
     - 101.0
     - 2.5
     - 2.5
     - none
   * - hclk
     - FF
     - 140
     - 79.7 to 82.8
     - 81.4
     - 3.1
     - 3.1
     - none

The seven macros of ``clk`` lie inside the registers' spread, 16.3 ps
apart at SS. Their arrivals rest on the pin capacitance of the SRAMs'
typical-only view and are estimates. The earliest and latest sinks are
both ``u_insert.stage2_root_dist`` registers. In the run before, the
earliest sink was a macro clock pin, 37 ps ahead of the mean, and
``clk`` spread over 49.6 ps at SS.

SLVT share
----------

``scripts/vt_share.tcl`` counts the instances of a Verilog netlist or a
DEF by threshold flavour. The denominator is every standard-cell instance
(logic, flip-flops, clock cells, tie cells and buffers) without fill,
decap and tap cells (LEF classes ``CORE SPACER`` and ``CORE WELLTAP``)
and without the macros. The limit is 25%.

.. list-table::
   :header-rows: 1

   * - Netlist
     - Cells
     - LVT
     - RVT
     - SLVT
     - SLVT share
   * - synthesized, commit f347608
     - 46,250
     - 5,517
     - 38,821
     - 1,912
     - 4.13%
   * - routed (DEF), commit f347608
     - 56,051
     - 8,709
     - 42,155
     - 5,187
     - 9.25%
   * - routed (DEF), run before
     - 50,734
     - 8,265
     - 38,568
     - 3,901
     - 7.69%

Running the checks
------------------

The targets are in ``scripts/checks.mk``, which is read beside the
Makefile (``make -f Makefile -f scripts/checks.mk check-rc``).
``DESIGN_DIR`` names the layout and ``CORR_DIR`` the folder for the
SPEF, tables and logs. The stage databases are targets of the flow, so a
run on a copy of a layout must name them with ``-o`` to avoid rebuilding
them. Each check prints its verdict line and fails on a miss, a crash, a
missing input or a run that printed no verdict. ``check-cases`` runs
every check on a bad input in ``tests/cases/`` and passes only when the
check fails for that reason.

.. list-table::
   :header-rows: 1
   :widths: 18 36 46

   * - Target
     - Reads
     - Bad input (``tests/cases/``)
   * - ``check-rc``
     - ``groute.odb``, ``final.def``, SPEF
     - ``estimate_m4_off.tcl``, the extracted SPEF as estimate with the
       nets that run mostly on M4 10% high
   * - ``check-slack``
     - ``groute.odb``, ``final.def``, SPEF
     - ``groute_endpoints_off.tsv``, three endpoints listed 500 ps short
   * - ``check-clocks``
     - ``final.def``, SPEF
     - ``macro_clock_open.tcl``, one SRAM clock pin left open
   * - ``check-vt``
     - ``synth.v``, ``final.def``
     - ``slvt_heavy.v``, two of four cells SLVT
   * - ``guard-bands``
     - ``placed.odb``, ``cts.odb``, ``final.def``, SPEF
     - none, it only reports

Each of the four bad inputs was seen to fail with its own ``FAIL`` line
on the layout of commit f347608. The M4 case fails on M4 alone, with
every other layer at a ratio of 1.000, which also shows that the check
passes an estimate equal to extraction.

Not checked
-----------

The correlation was measured at SS only, in functional mode. Hold slack
is not compared. The estimates from placement (no layers) are not judged
per layer, and neither are the clock nets with their non-default rule.
The synthesis guard band has no measured basis. On this layout no SRAM
is an endpoint of the 200 worst at global route or a startpoint of their
worst paths there, but the macro clock arrivals rest on the SRAMs'
typical-only view and are estimates.

Signed-off layout
-----------------

The reset bypass change (commit 579e714) gave a new layout, the one that
passed sign-off at commit 4ef09e4. ``make checks`` on it gave:

=================================  ===========================================
Check                              Result
=================================  ===========================================
per-layer R and C                  FAIL, worst M2 capacitance 1.130 (13.0%);
                                   M3 1.082, M4 1.048, M5 R 0.939, M6 pass,
                                   M7 R 1.054; 18,427 nets judged
global-route slack, 200 worst      FAIL, median -12.9 ps, worst -60.9 ps
                                   (``u_insert.stage2_level2_dist[12]``),
                                   22 outside 45 ps
clocks, SS                         ``clk`` 12,171 sinks, insertion 196.6 to
                                   254.9 ps, skew 58.3 ps over all sinks and
                                   30.9 ps among registers (macros are
                                   estimates); ``hclk`` skew 1.5 ps
SLVT share                         5.91% of 53,178 routed cells, 4.13% of
                                   45,437 synthesized
=================================  ===========================================

Three ways of bringing the pre-route estimates to extraction have been
tried: the platform's per-layer values (54% off in resistance on M2), a
per-layer table fitted to a routed layout (it passed only on the layout it
was fitted to, and missed by 21% and 27% on the neighbouring runs), and
the estimator's own corrections for crowding and for taut routes, which
left the estimate unchanged under the extraction rules. The remaining
error is in the global routes themselves, which run about 1.2 times the
routed length and put half of the nets on another main layer, so both
targets stay open with these figures.
