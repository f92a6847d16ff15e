Release 1.2
===========

Release 1.2 is the 1.0 GHz grade of the block, at commit b647d13: the same
outline, pins, port budgets in ns and cycle timing as Release 1.1, with
``clk`` at 1.000 ns at SS. The core clock's period is one variable in
both modes' constraints, the per-layer wire table and the guard bands
were renewed from layouts at the new period, the memories' clock taps
were changed, ``axi_rvalid`` enters the read-ready logic at its last gate,
and the hand-off views gained timing models of the shift mode, with both
modes compared with flat timing. The testbench is that of Release 1.1.

The release is not signed off. Every check of the layout, its timing,
power and logic passes, but two misses stand in ``tb/pending``: the
testbench's ``errors`` run fails at 1.000 ns on a check of its own
stimulus, which takes its netlist runs, the coverage and the mutants with
it (review case G6), and the per-layer correlation misses by 5.1% on M6
after three tables.

The release commit was checked out into an empty folder with an empty
build folder and built and signed off with ``make signoff`` (eight
threads), which ran the flow from the kit set-up to GDS, the
full sign-off run, the project's checks, the path classes, the drop run,
the hand-off views with their read-back and the comparison with flat
timing in both modes, and the 850 MHz timing run. ``make
check-handoff-case`` ran after it on the same views, and both took 56
minutes 45 seconds. ``make signoff`` ended with exit 2, because the
per-layer check failed, after every other target had run (``make -k``).
The routed DEF is that of run ``r12g`` of the run table, byte for byte,
and the sign-off figures equal the recorded ones.

Sign-off lines::

   PASS  electrical   13 of 13 items passed
   PASS  slack        42 of 42 items passed
   PASS  lvs          7 of 7 items passed
   PASS  routing      6 of 6 items passed
   PASS  equiv        6 of 6 items passed
   PASS  rtl          7 of 7 items passed
   PASS  power        4 of 4 items passed
   OPEN  coverage     1 of 2 items passed
   OPEN  bench        15 of 16 items passed
           fail run/test=errors,hclk_period_ns=4.02: BENCH FAIL: cycle 5296: bench: the stream of inactive records ended before the clear was over
   PASS  ir           2 of 2 items passed
   OPEN  mutants      0 of 1 items passed
   OPEN  gatesim      22 of 24 items passed
   PASS  drc          3 of 3 items passed
   PASS  clocks       16 of 16 items passed
   PASS  sdc          23 of 23 items passed
   PASS  record       26 of 26 items passed
   figures: power_mw=52.02 period_ns=1 setup_slack_ns=0.017136 hold_slack_ns=0.011072
   SIGNOFF OPEN tka (not signed off): 24 passed; open: bench, coverage, mutants, gatesim; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The lock check has nothing to compare in a checkout outside the project's
own tree. In the project's tree ``signoff lock`` passed with the present
``tb/pending`` (``pass pending: 0 pending rows are not on the locked
list``).

The project's own checks in the same run::

   rc_correlation: FAIL unit values, worst layer 5.1% off extraction (limit 5%) on M6
   slack_correlation: PASS 200 endpoints, median -5.0 ps, worst -20.2 ps, 0 outside 45 ps
   clock_report: PASS SS, every sink of every clock reached, macros included
   vt_share: PASS SLVT 6.10% of 57026 standard cells without fill and taps (limit 25%)
   path_classes: REPORT 0 failing clk endpoints
   ir_estimate: final layout, macro power scaled by 1.0: VDD 2.34 %, VSS 2.43 %
   ir_estimate: final layout, macro power scaled by 1.176: VDD 2.35 %, VSS 2.44 %
   equiv: PASS (placed and final netlists)
   scan-shift: PASS 16 chains, 12304 flip-flops, 13808 bits checked at scan_out, seed 1
   x-check: PASS 9 control outputs known at 5625 samples (synthesized, placed and final netlists)
   check_handoff: PASS abstract and 6 timing models
   check_handoff_flat: PASS in func and shift at SS, TT and FF, 30 figures each within the tolerance, reset input setup listed in func
   timing-850: PASS slack 42 of 42 items, setup +193.1 ps at SS, hold +11.1 ps at FF

Every bad case of ``make check-handoff-case`` failed for its expected
reason, the shift model with short scan-input hold checks among them.

Causes and fixes
----------------

* Timed at 1.000 ns, the Release 1.1 layout failed 2,362 ``clk``
  endpoints, worst -143.0 ps (run record *Path classes at 1.000 ns*). The
  flow run at the new period with nothing else changed met every class at
  sign-off (run ``r12a``, +19.3 ps), by synthesis and repair against the
  new period, with the SLVT share unchanged at about 6%.
* The Release 1.1 wire table missed the per-layer check on the first two
  layouts at 1.000 ns (7.7% and 7.3% on M5 and M6). Tables fitted on
  those two, and then pooled over four layouts, each passed one later
  layout and missed the next (5.6% on M7, then 5.1% on M6 on the release
  layout). Fitted layout by layout, M6 and M7 capacitance per um spreads
  12% and 17%, which one value a layer cannot hold within 5% (document
  *Timing correlation*, section Per-layer R and C).
* The guard bands were measured again on run ``r12c``, built with none:
  placement 25 ps, clock tree and global route 0.
* On run ``r12c`` the second ID memory was clocked 53 ps after the
  registers' mean where 50 ps ahead was planned, because a tap's arrival
  was read at its driver's output. Taps are now buffer inputs of the tree,
  and the node memory asks for 85 ps (review case G4). On the release
  layout the leads at SS are 22.3 to 67.2 ps, and -4.6 ps for the second
  ID memory, short of plan by 18 to 55 ps.
* ``axi_rvalid`` was the worst ``clk`` endpoint of run ``r12e`` (+25.1
  ps), entering a two-bit sum ahead of the compare that sets ``rready``.
  It now selects between two precomputed values (review case G3).
* The ``errors`` run takes ``hclk`` at 4.02 ns, as its repeated shard-done
  records reach only 4 of 16 phase bins at an exact ratio of four (review
  case G1). It reaches all 16 in 62 tries, and then fails on its
  clear-under-errors step in 15 of 30 tries (review case G6).

Before and after
----------------

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Figure
     - Release 1.1 (9251e76)
     - Release 1.2 (b647d13)
   * - ``clk`` period
     - 1.176 ns
     - 1.000 ns
   * - setup, SS, ``func`` / ``shift``
     - +33.0 / +389.3 ps
     - +17.1 / +294.5 ps
   * - hold, FF, ``func`` / ``shift``
     - +13.0 / +13.0 ps
     - +11.1 / +11.1 ps
   * - setup, SS, at 850 MHz (1.176 ns)
     - +33.0 ps
     - +193.1 ps (``make timing-850``, hold +11.1 ps in both modes)
   * - synthesized cells
     - 45,155
     - 46,192
   * - routed standard cells, area
     - 56,031, 9,214.8 um2
     - 57,026, 9,317.8 um2
   * - SLVT / LVT share, routed
     - 6.16% / 14.10%
     - 6.10% / 17.96%
   * - hold buffers
     - 4,133, 358.0 um2
     - 4,388, 374.3 um2
   * - spare cells
     - 1,392 in 87 clusters, 178.9 um2 (1.98%), every cell within 19.6 um
     - 1,376 in 86 clusters, 176.8 um2 (1.93%), every cell within 16.7 um
   * - power, workload at TT
     - 47.4 mW
     - 52.0 mW
   * - static drop, sign-off, worst rail
     - 1.07% (VSS, 7.51 mV)
     - 1.38% (VSS, 9.68 mV)
   * - own drop run, requirement's memory power x 1 / x 1.176
     - 2.33% / 2.34%
     - 2.43% / 2.44% (VSS)
   * - ``clk`` insertion at SS, min / mean / max
     - 221.6 / 256.0 / 299.8 ps
     - 200.2 / 267.4 / 280.1 ps
   * - ``clk`` skew at SS, all sinks / registers
     - 78.2 / 27.3 ps
     - 79.9 / 29.8 ps
   * - per-layer R and C, worst layer
     - 2.2% (M5 and M6 C)
     - 5.1% (M6 C), missed
   * - global-route slack, 200 worst
     - 0 outside, median -11.2, worst -24.4 ps
     - 0 outside, median -5.0, worst -20.2 ps
   * - line / branch coverage
     - 99.87% / 99.75%
     - not measured
   * - mutants, all / control
     - 90.0% / 100%
     - not measured
   * - DRC, LVS, routing markers
     - 0
     - 0

The Release 1.1 drop figures of the own run were taken with this
release's ``flow/ir_estimate.tcl`` on the Release 1.1 layout and its
constraints. Its standard cells take the timer's default activity, which
is why it reads above the sign-off run.

Not checked and open
--------------------

* The testbench's ``errors`` run at 1.000 ns, its netlist simulations, the
  coverage and the mutants (``tb/pending``).
* The per-layer correlation at 5.1% on M6 (``tb/pending``).
* The memories' clock leads fall short of plan by 18 to 55 ps, and the
  second ID memory is clocked 4.6 ps after the registers' mean. Its paths
  meet timing.
* On the release layout the placement stage read +36.7 ps at its 90% point
  against a guard band of 25 ps.
* The own drop run, on the timer's default activity, reads 2.44% on VSS,
  within the requirement's 3% but above the block's share of 1.5% in
  *Integration notes*.
* The memories have typical-only views, so their paths and power are
  estimates. Mutants 23 and 29 of Release 1.1 rest on invariants, not
  proofs.
