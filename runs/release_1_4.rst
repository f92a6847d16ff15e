Release 1.4
===========

Release 1.4 is the Release 1.3 layout with functional ECO A, made in metal
only: vector reads are non-secure (``axi_arprot`` 0b010 in place of
0b000) and ``STATUS`` bit 2 reads as the level of ``irq`` (document
*Interface*, section ECO A). Every cell of Release 1.3 keeps its place,
with its clock tree, pins and supply layers. Spare cells take the new
logic, and ten nets are routed again. The checkout keeps the RTL, scripts
and testbench of Release 1.3, and the ECO's RTL and testbench changes are
patches in ``eco/`` that make applies to a copy.

The release commit 9e74508 was cloned into an empty folder with an empty
build folder and built and signed off with ``make signoff`` (eight
threads). It ran the flow from the kit set-up to GDS and the sign-off run
of Release 1.3, then side by side the project's checks of that layout and
ECO A: the changed layout and the synthesized patched RTL, the ECO's own
sign-off run, its project checks, the DRC draws and the patched testbench
on Release 1.3. It took 1 hour 50 minutes 52 seconds and ended with exit
2, on one failure, the hand-off models' comparison with flat timing on the
changed layout, which is listed in ``tb/pending`` (section Hand-off models
against flat timing below). Every other target passed. The routed and
final DEFs of Release 1.3 are those of run ``r13h`` byte for byte, and
the changed layout's final DEF, its synthesized reference and every
figure quoted below equal those of run ``eco_a1``, whose sign-off run
wrote the ECO's rows of ``runs/signoff.csv``.

Sign-off lines::

   SIGNOFF PASS tka: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   PASS  frozen       11 of 11 items passed
   PASS  equiv        6 of 6 items passed
   PASS  slack        42 of 42 items passed
   PASS  bench        16 of 16 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  coverage     3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   PASS  power        4 of 4 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   PASS  routing      6 of 6 items passed
   PASS  goals        11 of 11 items passed
   PASS  record       26 of 26 items passed
   figures: power_mw=52.026 period_ns=1 setup_slack_ns=0.012193 hold_slack_ns=0.011505
   SIGNOFF PASS tka_eco_a: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults

The lock check has nothing to compare in a checkout outside the project's
own tree. In the project's tree ``signoff lock`` passed with ``tb/``
equal to its locked copy. The project's checks of Release 1.3 in the same
run passed as in its own release run: per-layer R and C (worst 2.5%),
global-route slack (worst -20.7 ps, 0 of 200 outside 45 ps), clock
trees, memory leads, SLVT share (11.79%), path classes (0 failing
endpoints), both drop runs, equivalence, scan shift, unknown outputs after
reset, the hand-off read-back and the comparison with flat timing in both
modes at SS, TT and FF, and the 850 MHz timing run.

CI (``.ci/run``) passed on a clean clone of the release commit with an
empty ``HOME`` in 10 minutes 21 seconds, with the patched testbench's runs
of ECO A on the patched RTL (``ci-eco-a``): 10 passed, 0 failed.

ECO stage
---------

The edit is ``eco/eco_a.tcl``, run by the flow's ECO stage on a copy of
the released routed database and its extraction. The released ECO stage
changed nothing there (``reports/eco_changes.txt`` of Release 1.3 reads
``no change``), so the copy is the released layout before its fill. The
stage's lines::

   eco: routed layout setup_ps 9.4 hold_ps 11.5 slew 0 capacitance 0 fanout 0
   eco_a: axi_arprot[1] has its own buffer _081828_, whose input net7595 feeds 3 buffers
   eco_a: 3 spares used, 1115 left, by type and leg in reports/eco_spares.txt
   eco: metal-only edit on 10 nets, extracted by the layout tool, setup_ps -1.4 hold_ps 11.7 slew 0 capacitance 0 fanout 0
   eco: 0 cells added, removed or resized
   eco: 10 pins connected anew
   eco: misses remain after the edit

The first line is timed on sign-off's extraction of the routed layout and
the edit's line on the layout tool's own, which reads the worst path
(``u_ingress.staged_slot[0]`` to ``u_bcast.out_bound[7]``, in the ``clk``
domain and away from the edit) 10.8 ps slower. The sign-off run timed the
changed layout at +12.2 ps, as Release 1.3, so the miss of the stage's
line is that of its extraction (the spare-cell trial showed a gap of the same
kind, 7.1 ps).

The list of reconnected pins (``reports/eco_changes.txt``)::

   connected spare_b053_0/A from spare_b053_low0 to _005419_
   connected spare_b053_0/Y from open to eco_a_irq
   connected spare_b053_10/A1 from spare_b053_low1 to _014280_
   connected spare_b053_10/A2 from spare_b053_low2 to eco_a_irq
   connected spare_b053_10/B1 from spare_b053_low2 to net2368
   connected spare_b053_10/B2 from spare_b053_low2 to net2368
   connected spare_b053_10/Y from open to eco_a_status_bit2
   connected rebuffer8017/A from net2368 to eco_a_status_bit2
   connected spare_b062_0/Y from open to eco_a_arprot_1
   connected _081828_/A from net7595 to eco_a_arprot_1

``STATUS`` bit 2
~~~~~~~~~~~~~~~~

In the released netlist the read data of bit 2 is ``net2368``, the
output of an AO221 (``_048715_``) at (103.6, 61.3) that feeds an inverter
pair down to the output buffer of ``ahb_hrdata[2]``. ``_014280_`` is the
``STATUS`` address decode, an AND4 that also selects bits 0, 1 and 8 to 11
of ``STATUS``, and the ``irq`` flip-flop has only an inverted output
(``_005419_``). The spares hold no OR gate, so an AO22 takes the decode
and ``irq`` on its A inputs and the old read data on both B inputs, and a
spare inverter turns ``_005419_``. Both spares are in cluster
``spare_b053``, the one nearest the register slave, 5 to 7 um from the
decode, the AO221 and the ``irq`` flip-flop. The AO22's output takes the first inverter of the
pair, 37 um south, in place of ``net2368``.

``axi_arprot[1]``
~~~~~~~~~~~~~~~~~

The released netlist was read first. Each constant port has an output
buffer of its own, and ``axi_arprot[1]``'s buffer ``_081828_`` takes its
input from the tie-low net ``net7595``, which also feeds the buffers of
``axi_arsize[1]`` and ``axi_arprot[2]``. The port is therefore on no
shared net, and the edit moves only the buffer's input, a pin move that
``eco_connect`` makes. No port move was needed, and the edit procedure was
not changed. The spare tie cells are all tie-low, so the input comes from
the inverter ``spare_b062_0``, whose input stays on its cluster's tie net.
Cluster ``spare_b062`` is the nearest to the AXI pins, and its inverter
stands about 11 um from the buffer. The released tie cell keeps the other two buffers.

Slack through the edit
~~~~~~~~~~~~~~~~~~~~~~

``make eco-paths`` on both layouts, with the project's extraction, setup
at SS and hold at FF (``hclk`` at 4.0 ns; ``none`` where no timed path
passes, the constant of ``axi_arprot[1]``):

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - through
     - Release 1.3, setup / hold
     - Release 1.4, setup / hold
   * - ``spare_b053_0/A`` (``irq`` inverted)
     - none
     - +1,747.9 / +196.9 ps
   * - ``spare_b053_10/A1`` (``STATUS`` decode)
     - none
     - +1,382.6 / +280.4 ps
   * - ``spare_b053_10/B1``, ``B2`` (old read data)
     - none
     - +1,267.1 / +194.4 ps, +1,265.1 / +193.7 ps
   * - ``rebuffer8017/A``, ``ahb_hrdata[2]``
     - +1,304.6 / +181.0 ps
     - +1,265.1 / +193.7 ps
   * - ``irq``
     - +3,043.7 / +137.2 ps
     - +3,029.4 / +144.2 ps
   * - ``spare_b062_0/Y``, ``_081828_/A``, ``axi_arprot[1]``
     - none
     - none

The AO22 costs the read path 39.5 ps of its 1.3 ns of setup, and both
hold figures grew. The spare inverter's load and the re-laid
``_005419_`` took 14.3 ps from the ``irq`` port's setup.

Spares used and left
~~~~~~~~~~~~~~~~~~~~

From the ECO's own list of reconnected pins (``reports/eco_spares.txt``);
tie cells are not counted. Every other type keeps all of its spares
(1,115 left of 1,118).

.. list-table::
   :header-rows: 1
   :widths: 14 36 16 16 18

   * - leg
     - cell
     - spares
     - used
     - left
   * - south
     - ``AO22x1_ASAP7_75t_R``
     - 56
     - 1
     - 55
   * - south
     - ``INVx2_ASAP7_75t_R``
     - 112
     - 2
     - 110
   * - west
     - every type
     - 390
     - 0
     - 390

Frozen figures and nets rerouted
--------------------------------

The sign-off configuration ``signoff/tka_eco_a.toml`` includes the same
limits file, takes the patched design file, the synthesized patched RTL
(45,978 cells) and the changed layout, and keeps ports, clock tree,
placement, base layers, pins, pin order, outline and the layers V7, M8,
V8 and M9 against the released ``final.def``::

   PASS  frozen       11 of 11 items passed
   PASS  goals        11 of 11 items passed

``cells_added``, ``cells_removed``, ``cells_resized`` and ``cells_moved``
are 0, and ``nets_rerouted`` is 13. Ten are the nets of the edit. The
router's clean-up passes also re-laid pieces of three nets that the edit
does not touch: about 1 um of ``clknet_leaf_41_clk`` at (40.9, 92.4),
about 20 um of ``clknet_leaf_55_clk`` between x 12.9 and 18.8 and y 118.6
and 132.1, and an M5 wire of ``net8506`` beside the edit, which now steps
through a via pair. The released routing had no marker there
(``tools/README.rst``). The sign-off clock figures (latency, skew and
port skew) differ from Release 1.3 by 0.1 ps at most. The total wire
length grew by 27.9 um, to 528,850.9 um.

DRC draws
---------

Every window of the deck over the edit was checked by a passed draw:
the default draw of the sign-off run and the draws of seeds 14 and 17
(``make eco-a-drc``, each ``PASS  drc  3 of 3 items passed``). The seeds
were chosen by running the draws of seeds 2 to 19 until their windows
were clipped, reading the windows from the clipped layouts, and taking
the two that, with the default draw, covered every window over the edit.
``eco/drc_windows.py`` lists the windows (``drc_windows.tsv``)::

   column row x_um        y_um        draws                           over
   1      12  9.9-19.7    114.0-123.5 default draw, seed 14, seed 17  net clknet_leaf_55_clk
   1      13  9.9-19.7    123.5-133.0 default draw, seed 14           net clknet_leaf_55_clk
   4      9   39.5-49.3   85.5-95.0   seed 17                         net clknet_leaf_41_clk
   10     2   98.7-108.5  19.0-28.5   default draw, seed 14           cell rebuffer8017, net eco_a_status_bit2
   10     3   98.7-108.5  28.5-38.0   seed 14, seed 17                net eco_a_status_bit2
   10     4   98.7-108.5  38.0-47.5   default draw, seed 17           net eco_a_status_bit2
   10     5   98.7-108.5  47.5-57.0   seed 14, seed 17                both spares of spare_b053, eight nets of the edit
   10     6   98.7-108.5  57.0-66.5   seed 14, seed 17                spare_b053_10, _014280_, net2368, tie nets
   11     5   108.5-118.4 47.5-57.0   default draw, seed 14           net _005419_, net net8506
   11     6   108.5-118.4 57.0-66.5   default draw, seed 14           net _005419_, net net8506
   12     0   118.4-128.2 0.0-9.5     seed 17                         cell _081828_, _005419_, eco_a_arprot_1, net7595
   12     1   118.4-128.2 9.5-19.0    default draw, seed 14, seed 17  cell spare_b062_0, _005419_, eco_a_arprot_1
   12     2   118.4-128.2 19.0-28.5   seed 14                         net _005419_
   12     3   118.4-128.2 28.5-38.0   seed 14                         net _005419_
   12     4   118.4-128.2 38.0-47.5   seed 14                         net _005419_
   12     5   118.4-128.2 47.5-57.0   default draw, seed 14, seed 17  net _005419_
   13     0   128.2-138.1 0.0-9.5     seed 14, seed 17                net _005419_
   drc_windows: 17 of the die's 468 windows lie over the edit, 3 draws checked 175 windows
   drc_windows: PASS every window over the edit was checked, see build/eco_a/drc_windows.tsv

The default draw alone leaves 9 of the 17 unchecked, and ``make
eco-a-drc-case`` fails it as it must. In the default draw's windows the
deck's markers of rules that stock blocks break went from 45,715 to
45,721, all on ``V5.M6.AUX.2``: 11 at vias of the re-laid nets and 5 that
left with the old wires. They are not judged.

Testbench
---------

The testbench patch changes the AXI memory model's request check and the
``STATUS`` checks and nothing else (document *Netlist checks*, section
ECO A). In full:

.. include:: ../eco/eco_a_tb.patch
   :literal:

The RTL patch:

.. include:: ../eco/eco_a_rtl.patch
   :literal:

``make eco-a-bench-release-case`` runs the patched testbench on the
released RTL and on both released netlists, and the sign-off command fails
every run::

   FAIL  bench        0 of 12 items passed
   FAIL  gatesim      0 of 24 items passed
   bench: 12 logs fail on arprot, 3 on STATUS bit 2
   gatesim/synth: 48 logs fail on arprot, 8 on STATUS bit 2
   gatesim/final: 48 logs fail on arprot, 8 on STATUS bit 2

The first failing line of each run on the released RTL is ``read request
with prot 000, expected 010`` (``workload`` at cycle 5953, ``random``
seeds 1 to 3 at cycles 346, 277 and 505, ``errors`` at 255,
``lifecycle`` at 270, ``config`` at 1641, ``ties`` at 1806, ``resets``
at 232 and 233, ``enable`` at 350), except ``random`` seed 4, which first
fails with ``STATUS reads 00000503 with irq 1`` at cycle 594. On both
netlists the ``STATUS`` check fails in the ``errors`` and ``random`` seed
3 runs from every start (``STATUS reads 00000203 with irq 1`` at cycle
646 of ``errors``). The directed reads that expect bit 2 at 0 cannot fail
on the released design. A copy of the patched RTL with bit 2 tied to 1
failed each of them, and copies with ``!irq``, ``arprot`` 0b011 and
0b110 failed all 12 runs in the four-state simulator. These copies are not
kept.

On the patched RTL all 12 runs pass in Verilator and in the four-state
simulator, and the sign-off run passes them on the synthesized patched
RTL and on the changed netlist from four starts each (``gatesim 24 of
24``). The runs simulate the same number of cycles as before except
``errors``, which grew from 16,190 to 16,496. Coverage is 99.87% of lines
and 99.49% of branches, and 27 of 30 mutants and 20 of 20 control mutants
are caught. The survivors are mutants 17, 23 and 29 of Release 1.3, and no
drawn mutant falls on the changed lines.

Project checks on the changed layout
------------------------------------

``make eco-a-checks``, against the patched RTL and with the patched
testbench::

   eco_paths: REPORT 10 pins and 3 ports at SS and at FF (table above)
   memory_leads: PASS every memory's lead within its setup window of 50.0 ps at SS, registers' mean 276.2 ps
   memory_leads: PASS every memory's lead within its hold window of 10.0 ps at FF, registers' mean 163.6 ps
   ir_estimate, default activity: VDD 2.43 %, VSS 2.44 % (x1); VDD 2.43 %, VSS 2.45 % (x1.176)
   ir_estimate, workload activity on 248847 of 248847 pins: VDD 0.85 %, VSS 0.92 % (x1); VDD 0.89 %, VSS 0.94 % (x1.176)
   equiv: PASS (the changed netlist against the patched RTL)
   scan-shift: PASS 16 chains, 12304 flip-flops, 13808 bits checked at scan_out, seed 1
   x-check: PASS 9 control outputs known at 5625 samples (synthesized patched RTL and changed netlist)
   check_handoff: PASS abstract and 6 timing models
   check_handoff_gds: PASS tka.gds read, top cell tka_top of 256.5 by 171 um
   check_handoff_flat: FAIL func SS: outside the tolerance without a known cause: ahb output hold, ahb clock-to-output, early
   timing-850: PASS slack 42 of 42 items, setup +188.2 ps at SS, hold +11.5 ps at FF

The memory leads are those of Release 1.3 within 0.1 ps (the second
distance memory 76.3 ps against 76.4). The workload run on the changed
netlist annotated three pins more than on Release 1.3, the outputs of the
three used spares, which were open before.

Hand-off models against flat timing
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The comparison stops at its first miss in ``make check-handoff``, so the
other five were run by hand with the same script on the same views:

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - mode, corner
     - AHB clock-to-output, early: model / flat
     - verdict
   * - ``func``, SS
     - 415.4 / 424.9 ps (-9.4)
     - outside 5 ps, with the AHB output hold
   * - ``func``, TT
     - 288.7 / 294.0 ps (-5.2)
     - outside 5 ps, with the AHB output hold
   * - ``func``, FF
     - within
     - ``PASS`` (30 figures)
   * - ``shift``, SS, TT
     - as ``func``
     - outside 5 ps
   * - ``shift``, FF
     - within
     - ``PASS`` (30 figures)

The AHB group's figure is the earliest of its outputs. Port by port, on
the Release 1.3 views at SS, ``irq`` read 413.0 ps in the model and 411.0
flat, and ``ahb_hrdata[30]`` 415.5 and 424.9 ps. On the changed layout
``irq`` reads 426.9 and 425.1 ps, 14 ps later because the ``irq``
flip-flop's net now also runs to the spare inverter, and
``ahb_hrdata[30]`` 415.4 and 424.9 ps. The 9.4 ps of ``ahb_hrdata[30]``
were there in Release 1.3 and hidden behind ``irq``. Its earliest path
runs from ``u_status_xfer.src_rdata[30]`` through an inverter, an AO32
and two buffers, none of which the ECO touched. The model gives the
earlier figure, which is the safe side for a top's hold checks. Its
cause inside the model writer was not found, and the miss stands in
``tb/pending``.

Before and after
----------------

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Figure
     - Release 1.3 (081c7b2)
     - Release 1.4
   * - sign-off verdict
     - ``SIGNOFF PASS`` (``tka``)
     - ``SIGNOFF PASS`` for ``tka`` and ``tka_eco_a``
   * - setup, SS, ``func`` / ``shift``
     - +12.2 / +291.1 ps
     - +12.2 / +291.1 ps
   * - hold, FF, ``func`` / ``shift``
     - +11.5 / +11.5 ps
     - +11.5 / +11.5 ps
   * - setup, SS, at 850 MHz
     - +188.2 ps
     - +188.2 ps
   * - ``ahb_hrdata[2]`` setup at SS / hold at FF
     - +1,304.6 / +181.0 ps
     - +1,265.1 / +193.7 ps
   * - power, workload
     - 52.0 mW
     - 52.0 mW
   * - sign-off drop, VSS
     - 1.17% (8.17 mV)
     - 1.17% (8.17 mV)
   * - own drop, VSS, default / workload activity (x1)
     - 2.44% / 0.92%
     - 2.44% / 0.92%
   * - cells, cell area
     - 57,310, 9,327.6 um2
     - 57,310, 9,327.6 um2
   * - wire length
     - 528,823.1 um
     - 528,850.9 um
   * - spares used / left
     - 0 / 1,118
     - 3 / 1,115
   * - coverage, lines / branches
     - 99.87% / 99.49%
     - 99.87% / 99.49%
   * - mutants, all / control
     - 90% / 100%
     - 90% / 100%

Open items
----------

* The hand-off models of the changed layout miss flat timing on the AHB
  outputs' earliest clock-to-output by 9.4 ps at SS and 5.2 ps at TT, in
  both modes, against a tolerance of 5 ps (listed in ``tb/pending``). The
  difference lies on ``ahb_hrdata[30]`` and was in Release 1.3 too.

* The memories' views are typical only, so the memory paths, their power
  and the drop are estimates, as in Release 1.3.
* Mutants 17, 23 and 29 survive as before, 23 and 29 resting on
  invariants rather than proofs.
* The router re-laid pieces of three nets that the edit does not touch.
  They are timed and checked by the DRC draws, but the edit is not
  confined to its own nets.
* The correlation checks (per-layer R and C, global-route slack) and the
  guard bands belong to the flow that built Release 1.3 and were not
  repeated on the changed layout, whose placement and global route are
  those of Release 1.3.
* The ECO stage's own timing line reads -1.4 ps on the layout tool's
  extraction. The sign-off extraction gives +12.2 ps.
* The seeds of the DRC draws were chosen from the windows that the draws
  take on this die. A later edit needs its own draws.
