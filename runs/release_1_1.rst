Release 1.1
===========

Release 1.1 is the design at commit 9251e76. It adds spare-cell clusters
to the base layers for metal-only fixes, repairs hold to at least 10 ps at
FF for chip-level timing, compares the timing models with flat timing of
the routed netlist, fixes the configuration copy against an AHB reset and
short ``ENABLE`` pulses (review case S6), states the interface's open
points, and removes the unused clock-gate wrapper. Every target and limit
stands as in Release 1.0.

The release commit was checked out into an empty folder with an empty
build folder and built and signed off with ``make signoff`` (eight
threads, 30 minutes 33 seconds), which ran the flow from the kit set-up
to GDS, the ECO stage included, the full sign-off run, the project's checks and the
hand-off views with their read-back and the comparison with flat timing.
``make check-handoff-case`` ran after it on the same views. The routed DEF
is that of run ``r11f`` of the run table, line for line apart from its
date, and the sign-off figures equal the recorded ones.

Sign-off lines::

   PASS  electrical   13 of 13 items passed
   PASS  slack        42 of 42 items passed
   PASS  lvs          7 of 7 items passed
   PASS  equiv        6 of 6 items passed
   PASS  coverage     3 of 3 items passed
   PASS  ir           2 of 2 items passed
   PASS  clocks       16 of 16 items passed
   PASS  drc          3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   PASS  record       26 of 26 items passed
   SIGNOFF PASS tka: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The lock check has nothing to compare in a checkout outside the project's
own tree. In the project's tree it passed in the sign-off run of run
``r11f`` (``PASS  lock  2 of 2 items passed``), which also wrote the
recorded figures.

The project's own checks in the same run::

   rc_correlation: PASS unit values, worst layer 2.2% off extraction (limit 5%)
   slack_correlation: PASS 200 endpoints, median -11.2 ps, worst -24.4 ps, 0 outside 45 ps
   clock_report: PASS SS, every sink of every clock reached, macros included
   vt_share: PASS SLVT 6.16% of 56031 standard cells without fill and taps (limit 25%)
   equiv: PASS (placed and final netlists)
   scan-shift: PASS 16 chains, 12304 flip-flops, 13808 bits checked at scan_out, seed 1
   x-check: PASS 9 control outputs known at 5469 samples, 818 clk and 240 hclk cycles from reset, 5 writes and 5 reads
   check_handoff: PASS abstract and 3 timing models
   check_handoff_gds: PASS tka.gds read, top cell tka_top of 256.5 by 171 um
   check_handoff_timing: PASS tka_func.sdc read on tka.v, clocks clk hclk
   check_handoff_flat: PASS tka_SS.lib against the routed netlist at SS, 30 figures within the tolerance, listed with their cause: reset input setup

The flat comparison passed at TT and FF in the same way. Its one listed
arc, the setup of ``rst_n``, comes from the bound on that wire inside the
block, which the model writer leaves out (document *Hand-off views*).

Layouts on the way
------------------

Six layouts were built between the two releases (rows ``r11a`` to ``r11f``
of the run table).

* Spare cells and a hold margin of 13 ps at the clock tree and global
  route and 11 ps in the ECO stage (``r11a``) passed sign-off but for the
  record. After the configuration-copy fix (``r11b``) the extracted hold
  sat at 10.5 ps, just under the ECO margin, and the ECO stage added 1,546
  hold buffers. The margins became 15 and 10.5 ps.
* On ``r11c`` sign-off failed ``port_buffers``: setup repair in the place
  stage had removed the buffer between ``rst_n`` and its logic. The place
  stage now keeps the port nets from repair (``r11d``).
* The per-layer check failed on M6 on ``r11c`` (6.1%) and ``r11d``
  (5.3%), and the slack check had two endpoints outside on ``r11c``
  (-49.1 ps). Long M5 and M6 nets extract less capacitance per um than
  short ones, and their share moves between layouts. The table was fitted
  again over four layouts (document *Timing correlation*) and passed on
  the two layouts built after it, which it was not fitted to (``r11e``
  2.4%, ``r11f`` 2.2%).
* On ``r11e`` 48 cells in the channel between the ID memories lay more
  than 20 um from a spare cluster. Squares of 12 cells or more now get a
  cluster (``r11f``), and every cell has one within 19.6 um.

The hold margin's cost was taken from the release flow built once more
with both margins at 0 (run ``r11f_hold0``): 3,493 hold buffers (296.8
um2) and +6.7 ps at FF, against 4,133 (358.0 um2) and +13.0 ps.

Before and after
----------------

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Figure
     - Release 1.0 (1207284)
     - Release 1.1 (9251e76)
   * - synthesized cells
     - 45,437
     - 45,155
   * - routed standard cells, area
     - 55,070, 9,065.7 um2
     - 56,031, 9,214.8 um2
   * - spare cells
     - none
     - 1,392 in 87 clusters, 178.9 um2 (1.98%), every cell within 19.6 um
   * - hold buffers
     - 4,320, 357.6 um2
     - 4,133, 358.0 um2
   * - setup, SS, ``func`` / ``shift``
     - +66.4 / +359.4 ps
     - +33.0 / +389.3 ps
   * - hold, FF, ``func`` / ``shift``
     - +5.0 / +5.0 ps
     - +13.0 / +13.0 ps
   * - static drop, worst rail
     - 1.11% (VDD, 7.77 mV)
     - 1.07% (VSS, 7.51 mV)
   * - power, workload at TT
     - 46.5 mW
     - 47.4 mW
   * - SLVT share, routed
     - 7.42%
     - 6.16%
   * - per-layer R and C, worst layer
     - 3.9% (M2 C)
     - 2.2% (M5 and M6 C)
   * - global-route slack, 200 worst
     - 0 outside, median -14.2, worst -27.0 ps
     - 0 outside, median -11.2, worst -24.4 ps
   * - line / branch coverage
     - 99.87% / 99.23%
     - 99.87% / 99.75%
   * - mutants, all / control
     - 90.0% / 100%
     - 90.0% / 100%
   * - DRC, LVS, routing markers
     - 0
     - 0

The hold buffers are fewer than in Release 1.0 although hold rose by 8 ps:
the refitted wire table and the port nets kept from repair changed the
tree and the repairs, so the two releases do not isolate the margin. The
run ``r11f_hold0`` does.

Hand-off views
--------------

``build/tka/handoff`` holds ``tka.gds``, ``tka.lef`` (the L outline, 1,112
signal pins), ``tka_SS.lib``, ``tka_TT.lib`` and ``tka_FF.lib`` (each
written in a session of its own, from the functional constraints without
a driving cell), ``tka.v`` (56,038 instances), ``tka_SS.spef``,
``tka_TT.spef`` and ``tka_FF.spef``, and ``tka_func.sdc`` and
``tka_shift.sdc``. The read-back, the comparison with flat timing and
every bad case passed.

Open items
----------

* The memories have typical-only views, so their paths, the power and the
  drop are estimates.
* Mutants 23 and 29 are shown unobservable by invariants that hold in
  every run, not by proofs.
* Long M5 and M6 nets extract less capacitance per um than short ones
  (12 to 20% under the third fit's values for nets of 50 um and more on
  runs ``r11c`` and ``r11d``). The pooled fit centres the layer medians, and on the four
  layouts of its basis every layer lies within 2.6%, so a layout whose
  long-net share moves further could still miss.
* The second ID memory hangs on a leaf clock net and is the latest sink of
  ``clk``, 44 ps after the registers' mean at SS by the clock report, in
  place of the planned lead. Its paths meet timing at every corner.
* The placement guard band did not cover one earlier layout (+54.4 ps
  against 30 ps, Release 1.0).
* The comparison with flat timing covers the functional mode only.
* The metal-only ECO procedure was tried once on a copy of the routed
  layout of run ``r11a`` (run record *Spare-cell ECO trial*). The edit is
  not released.
