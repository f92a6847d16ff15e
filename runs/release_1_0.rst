Release 1.0
===========

Release 1.0 is the design at commit 1207284. It was checked out into an
empty folder with an empty build folder and built and signed off with
``make signoff`` (eight threads, 29 minutes 13 seconds), which ran the
flow from the kit set-up to GDS, the ECO stage included, the full sign-off
run, the project's checks and the hand-off views. ``make
check-handoff-case`` ran after it on the same views. The routed DEF is the
closure layout of the run record *Closure*, line for line apart from its
date, and the sign-off figures equal the recorded ones.

Sign-off lines::

   PASS  slack        42 of 42 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  clocks       16 of 16 items passed
   PASS  mutants      2 of 2 items passed
   PASS  record       26 of 26 items passed
   SIGNOFF PASS tka: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The lock check has nothing to compare in a checkout outside the project's
own tree and is not applicable there. In the project's tree it passed in
the closure run (``PASS  lock  2 of 2 items passed``).

The project's own checks in the same run::

   rc_correlation: PASS unit values, worst layer 3.9% off extraction (limit 5%)
   slack_correlation: PASS 200 endpoints, median -14.2 ps, worst -27.0 ps, 0 outside 45 ps
   clock_report: PASS SS, every sink of every clock reached, macros included
   vt_share: PASS SLVT 7.42% of 55070 standard cells without fill and taps (limit 25%)
   equiv: PASS (placed and final netlists, 14 s each)
   scan-shift: PASS 16 chains, 12300 flip-flops, 13780 bits checked at scan_out, seed 1
   x-check: PASS 9 control outputs known at 5469 samples, 818 clk and 240 hclk cycles from reset, 5 writes and 5 reads
   check_handoff: PASS abstract and 3 timing models
   check_handoff_gds: PASS tka.gds read, top cell tka_top of 256.5 by 171 um
   check_handoff_timing: PASS tka_func.sdc read on tka.v, clocks clk hclk
   check_handoff_timing: PASS tka_shift.sdc read on tka.v, clocks clk hclk

Before and after
----------------

The first sign-off (run record *First sign-off*, commit 4ef09e4) against
this release, by class of check.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Class
     - First sign-off
     - Release 1.0
   * - setup, SS, ``func`` / ``shift``
     - +25.1 / +265.0 ps
     - +66.4 / +359.4 ps
   * - hold, FF, ``func`` / ``shift``
     - +8.3 / +8.3 ps
     - +5.0 / +5.0 ps
   * - static drop, worst rail
     - 1.07%
     - 1.11% (VDD, 7.77 mV)
   * - power, workload at TT
     - 45.8 mW
     - 46.5 mW
   * - cell area, standard cells
     - 8,827.2 um2, 53,178 cells
     - 9,065.7 um2, 55,070 cells
   * - SLVT share, routed
     - 5.91%
     - 7.42%
   * - line / branch coverage
     - 99.9% / 99.2%
     - 99.87% / 99.23%
   * - mutants, all / control
     - 90.0% / 100%
     - 90.0% / 100%
   * - DRC, LVS, routing markers
     - 0
     - 0
   * - per-layer R and C
     - 13.0% off (global-route estimate), fail
     - 3.9% off (unit values), pass
   * - global-route slack, 200 worst
     - 22 outside 45 ps, fail
     - 0 outside, worst 27.0 ps, pass

Open items and weaknesses
-------------------------

Nothing stands in the pending list. These remain, each with its figure:

* The per-layer check passes with 1.1% of margin on M2, whose extracted
  capacitance per um moved by about 4% between layouts of this flow.
* The placement guard band (30 ps, measured on run c3) did not cover run
  c7, where placement read +54.4 ps at its 90% point. It covers this
  layout (-3.0 ps).
* Of the three surviving mutants, one is proved unobservable. The other
  two rest on invariants that hold in every testbench run and on a
  written argument, since their proofs gave no answer.
* The SRAMs have typical-only timing views, so paths through them, their
  power and the drop are estimates.
* The congestion map comes from OpenROAD's global router, not from the
  layout tool's, whose first routes are not written out.
* The views were not used in a chip-level design, and the block was not
  timed inside a chip.
