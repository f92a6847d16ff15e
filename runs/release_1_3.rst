Release 1.3
===========

Release 1.3 is the 1.0 GHz grade of the block signed off, at commit
081c7b2. It keeps the outline, pins, port budgets in ns and cycle
timing of Releases 1.1 and 1.2, with ``clk`` at 1.000 ns at SS. The
testbench's ``errors`` run now sizes its stream from both clocks (review
case G6), the global-route stage keeps short signal nets below M6, the
per-layer wire table and the guard bands were fitted again over layouts
of that flow, the memories' clock leads are planned from the slack of
their paths and checked, and the project's own drop run also takes the
workload's switching activity. The RTL is that of Release 1.2.

The release commit was cloned into an empty folder with an empty build
folder and built and signed off with ``make signoff`` (eight threads),
which ran the flow from the kit set-up to GDS, the full sign-off run, the
project's checks, the memory-lead check, the path classes, both drop
runs, equivalence, scan shift, unknown outputs after reset, the hand-off
views with their read-back and comparison with flat timing in both modes,
and the 850 MHz timing run. It took 76 minutes 29 seconds and ended with
exit 0. The routed and final DEFs are those of run ``r13h``, byte for
byte, and the sign-off figures equal the recorded ones.

Sign-off lines::

   PASS  equiv        6 of 6 items passed
   PASS  slack        42 of 42 items passed
   PASS  lvs          7 of 7 items passed
   PASS  rtl          7 of 7 items passed
   PASS  coverage     3 of 3 items passed
   PASS  bench        16 of 16 items passed
   PASS  routing      6 of 6 items passed
   PASS  power        4 of 4 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   PASS  clocks       16 of 16 items passed
   PASS  sdc          23 of 23 items passed
   PASS  record       26 of 26 items passed
   figures: power_mw=52.026 period_ns=1 setup_slack_ns=0.012193 hold_slack_ns=0.011505
   SIGNOFF PASS tka: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The lock check has nothing to compare in a checkout outside the project's
own tree. In the project's tree ``signoff lock`` passed with the present
``tb/`` and an empty ``tb/pending``.

The project's own checks in the same run::

   rc_correlation: PASS unit values, worst layer 2.5% off extraction (limit 5%)
   slack_correlation: PASS 200 endpoints, median -7.4 ps, worst -20.7 ps, 0 outside 45 ps
   clock_report: PASS SS, TT and FF, every sink of every clock reached, macros included
   memory_leads: PASS every memory's lead within its setup window of 50.0 ps at SS
   memory_leads: PASS every memory's lead within its hold window of 10.0 ps at FF
   vt_share: PASS SLVT 11.79% of 57310 standard cells without fill and taps (limit 25%)
   path_classes: REPORT 0 failing clk endpoints
   ir_estimate, default activity: VDD 2.43 %, VSS 2.44 % (x1); VDD 2.43 %, VSS 2.45 % (x1.176)
   ir_estimate, workload activity on 248844 of 248844 pins: VDD 0.85 %, VSS 0.92 % (x1); VDD 0.89 %, VSS 0.94 % (x1.176)
   equiv: PASS (placed and final netlists)
   scan-shift: PASS 16 chains, 12304 flip-flops, 13808 bits checked at scan_out, seed 1
   x-check: PASS 9 control outputs known at 5625 samples (synthesized, placed and final netlists)
   check_handoff: PASS abstract and 6 timing models
   check_handoff_flat: PASS in func and shift at SS, TT and FF, 30 figures each within the tolerance, reset input setup listed in func
   timing-850: PASS slack 42 of 42 items, setup +188.2 ps at SS, hold +11.5 ps at FF

``make check-handoff-case ir-drop-activity-case`` ran after it in the same
folder (1 minute 4 seconds, exit 0). Every hand-off bad case failed for
its expected reason, the shifted west setup model by +41.6 ps and the
short scan-input hold model by +17.7 ps outside their tolerance, and the
empty activity file stopped the drop run (``ir-drop-activity-case: PASS
the empty activity file stopped the run``).

CI (``.ci/run``) passed on a clean clone of the release commit with an
empty ``HOME`` in 7 minutes 32 seconds, the mutants and the coverage
drawn: 9 passed, 0 failed.

Testbench
---------

The testbench is that of Release 1.1 with one change, in
``clear_under_errors``. ``git diff 9251e76 -- tb/`` gives it in full::

   diff --git a/tb/tka_tb.sv b/tb/tka_tb.sv
   index bfb63a9..f89b488 100644
   --- a/tb/tka_tb.sv
   +++ b/tb/tka_tb.sv
   @@ -1805,13 +1805,20 @@ module tka_tb;
        end
      end
    
   +  // the clear is over at most 16 hclk cycles after the fourth beat is taken:
   +  // 3, one to start the write, its address phase, five wait states, the end
   +  // of its data phase, one to see it end, and 4. The stream lasts 20 of
   +  // them, 4 to spare, after 8 beats for those that may have left the queue.
   +
      task automatic clear_under_errors();
        bit [3:0] enables;
   +    int beats;
        enables = irq_enable;
        set_irq_enable(1 << ERR_INACTIVE);
   +    beats = 8 + int'($ceil(20.0 * hclk_period / clk_period));
        for (int trial = 0; trial < 30; trial++) begin
          longint unsigned taken;
   -      for (int b = 0; b < 60; b++) begin
   +      for (int b = 0; b < beats; b++) begin
            send_beat(candidate(50, 1, 1), candidate(51, 1, 2), candidate(52, 1, 3), candidate(53, 1, 4));
          end
          taken = cand_beats_taken;

Every other file of ``tb/`` equals the locked copy (``signoff lock``:
``pass files: 0 of 14 locked files are missing or changed``), and
``tb/pending`` is empty.

The failing input of the check is the Release 1.2 testbench
(``git show b647d13:tb/tka_tb.sv``), built with the same other files and
run as ``tka_tb +test=errors +hclk_period_ns=4.02 +period_ns=1.0``. It
fails 15 of its 30 tries, the first with ``BENCH FAIL: cycle 5296: bench:
the stream of inactive records ended before the clear was over``, and 17
tries with ``hclk`` at 4.0 ns. A copy of the new testbench with a stream
of 10 ``hclk`` cycles fails 20 tries with the same line, so the check
still fires. The new stream has 89 beats at 1.000 and 4.02 ns, and at
least 27 were left when the check ran. The rest of the testbench was read
for other ``clk`` counts held against ``hclk`` times and none was short
(document *Netlist checks*, section Testbench at 1.000 ns, which gives
each place and its margin).

With the new stream all 12 runs pass at 1.000 ns on the RTL, and the
``errors`` run passes with six other seeds and at 1.176 ns. At ``hclk``
4.0 ns it still fails on its phase bins, as review case G1 found, which
is why it runs at 4.02 ns.

Causes and fixes
----------------

* Per-layer capacitance. On runs ``r11f``, ``r12a``, ``r12c`` and
  ``r12g``, rebuilt from their commits, M6 nets of 3 or 4 vias on V4 to V6
  read 1.03 to 1.07 of extraction and those of 9 or more 0.87 to 0.93, and
  M6 nets under 20 um 0.79 to 0.93. The layer's median follows the share
  of short, via-heavy nets, which moved with placement. The global-route
  stage now keeps the signal nets whose pins span less than 30 um on M2 to
  M5 (53,509 nets on the release layout). Two layouts of that flow built
  with one table read alike within 1% on every layer (runs ``r13a`` and
  ``r13b``). A table fitted on those two missed on the next by 5.2% (run
  ``r13d``, with 5 to 6% less capacitance per um on M6 from fewer
  neighbours), and the table pooled over the three passed on every later
  layout: 1.9% (``r13f``), 2.8% (``r13e`` and ``r13g``) and 2.5% on the
  release layout.
* Via capacitance in the estimator. OpenROAD refuses it (``[WARNING
  EST-0206] -capacitance not supported for vias.``), and the layout tool
  ignores it: the global-route estimate of run ``r12g`` was the same
  byte for byte with 0.05 to 0.07 fF a via on V4 to V6. Estimates from the
  kit's extraction rules carry the vias but leave no per-layer values to
  compare, and were not taken (document *Timing correlation*, section
  Upper-layer nets).
* Memory clock leads. Each memory's lead is now planned as the window in
  which its paths in and out keep 50 ps of setup at SS and 10 ps of hold
  at FF, and ``make memory-leads`` fails on a lead outside it. With the
  node memory's tap asked for 110 ps its read path kept 35.3 ps (run
  ``r13d``), outside its window. It now asks for 160 ps and takes a tap on
  the clock root: 197.4 ps of lead, 118.3 ps of setup in and 142.0 ps
  out. With the other memories' taps asked for 50 ps, six memories were
  clocked 4 to 13 ps after the mean (run ``r13g``) and the ECO stage added
  1,496 hold buffers for the inputs of one of them. They now ask for 90
  ps and lead by 29.6 to 76.8 ps, and the ECO stage changed nothing.
* Guard bands. Over runs ``r12c``, ``r13b``, ``r13d`` and ``r13f``, all
  built without bands, the largest 90% points were +39.2 ps at placement,
  +14.0 ps after the clock tree and -0.2 ps at global route, so the bands
  are 40, 15 and 0 ps. On the release layout placement read +43.0 ps and
  the clock tree +23.4 ps, so the bands cover their basis but not every
  later layout.
* Drop with activity. The own drop run's default activity gives the
  standard cells 43.1 mW against the workload's 14.1 mW. ``make
  ir-drop-activity`` simulates the workload on the final netlist and
  reads every pin's activity from it.

Before and after
----------------

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Figure
     - Release 1.2 (b647d13)
     - Release 1.3 (081c7b2)
   * - sign-off verdict
     - ``SIGNOFF OPEN``, four checks listed
     - ``SIGNOFF PASS``
   * - setup, SS, ``func`` / ``shift``
     - +17.1 / +294.5 ps
     - +12.2 / +291.1 ps
   * - hold, FF, ``func`` / ``shift``
     - +11.1 / +11.1 ps
     - +11.5 / +11.5 ps
   * - setup, SS, at 850 MHz (1.176 ns)
     - +193.1 ps
     - +188.2 ps (``make timing-850``, hold +11.5 ps in both modes)
   * - synthesized cells
     - 46,192
     - 46,192
   * - routed standard cells, area
     - 57,026, 9,317.8 um2
     - 57,310, 9,327.6 um2
   * - SLVT / LVT share, routed
     - 6.10% / 17.96%
     - 11.79% / 17.73%
   * - hold buffers
     - 4,388
     - 4,733
   * - spare cells
     - 1,376 in 86 clusters, 176.8 um2 (1.93%), every cell within 16.7 um
     - 1,376 in 86 clusters, 176.8 um2 (1.93%), every cell within 16.7 um
   * - power, workload at TT
     - 52.0 mW
     - 52.0 mW
   * - static drop, sign-off, worst rail
     - 1.38% (VSS, 9.68 mV)
     - 1.17% (VSS, 8.17 mV)
   * - own drop run, default activity, x 1 / x 1.176 (VSS)
     - 2.43% / 2.44%
     - 2.44% / 2.45%
   * - own drop run, workload activity, x 1 / x 1.176 (VSS)
     - 1.08% / 1.10% (run with this release's script)
     - 0.92% / 0.94%
   * - ``clk`` insertion at SS, registers' mean
     - 267.4 ps
     - 276.0 ps
   * - ``clk`` skew at SS among registers
     - 29.8 ps
     - 33.7 ps
   * - memory leads at SS
     - -4.6 to 67.2 ps
     - 29.6 to 197.4 ps, each inside its window
   * - per-layer R and C, worst layer
     - 5.1% (M6 C), missed
     - 2.5% (M7 C)
   * - global-route slack, 200 worst
     - 0 outside, median -5.0, worst -20.2 ps
     - 0 outside, median -7.4, worst -20.7 ps
   * - testbench runs at 1.000 ns
     - 11 of 12
     - 12 of 12, RTL and both netlists
   * - line / branch coverage
     - not measured
     - 99.87% / 99.49%
   * - mutants, all / control
     - not measured
     - 90% / 100%
   * - DRC, LVS, routing markers
     - 0
     - 0

The SLVT share rose with the larger placement and clock-tree guard bands,
whose repairs swap more cells to SLVT. The Release 1.2 workload-activity
drop was taken with this release's ``flow/ir_estimate.tcl`` on the
Release 1.2 layout.

Earlier releases
----------------

Releases 1.1 and 1.2 stay buildable from their own commits: ``git
checkout 9251e76`` (Release 1.1) or ``git checkout b647d13`` (Release 1.2)
and ``make signoff`` in an empty ``build/`` rebuild each with its own
constraints, wire table, guard bands and testbench. In this work the
flows of both were rebuilt on this machine from their commits (runs
``r11f_rebuilt`` from 66c727a, whose layout Release 1.1 released, and
``r12g_rebuilt`` from dcc9258, whose flow is that of b647d13), and each
gave its recorded per-layer figure, 2.2% and 5.1%.

After the release commit, commit e24c0d6 raised the setup margin of the
memory-lead bad case from 100 to 300 ps. On the release layout the node
memory's paths in and out keep 118.3 and 142.0 ps, so its lead stayed
inside a 100 ps window and that bad case passed; at 300 ps it fails on
every memory, the node memory among them, and ``make check-cases``
passes. Commit 6ee6722 moved the memories' clock-pin lookup of the
clock report and the memory-lead check into one procedure, and both gave
the same lines and tables at SS on the release layout. Commit a9bdd64
has the route stage's layer-range hook call the one that the global-route
stage uses, and the route and ECO stages rebuilt from the release global
route gave the same routed and final DEF byte for byte. Nothing else of
the flow or checks changed.

Not checked and open
--------------------

* The memories have typical-only views, so their paths, power and the
  drop are estimates. Mutants 23 and 29 rest on invariants, not proofs.
* The guard bands cover their four basis layouts but not the release
  layout: placement read +43.0 ps against 40 ps and the clock tree +23.4
  ps against 15 ps at their 90% points. Sign-off setup is met.
* With short nets kept below M6 the global-route slack check keeps less
  margin on some layouts (worst -40.0 ps on run ``r13d``, against -20.7
  ps on the release layout and the limit of 45 ps).
* The own drop run with the timer's default activity reads 2.45% on VSS,
  above the block's share of 1.5%. The workload figures come from one
  workload run with one random start.
* The activity run's simulator could not trace the testbench's own tasks,
  so tracing is turned off in the testbench after the design's instance.
* The global-route estimate, a diagnostic only, reads 16.1% from
  extraction at worst on the release layout (10.7% on the Release 1.2
  layout), from the length and layers of the global routes. The
  global-route slack check, which judges their effect, passes.
