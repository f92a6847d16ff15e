Release 1.5
===========

Release 1.5 is the 1.0 GHz grade with ECO A in the RTL and testbench, laid
out again. It is not yet released: this record holds its candidate, run
``r16k`` of commit 25fb902, and the fix made after it (run ``r16l``,
commit 4ab6ee1). It keeps the outline, pins, port budgets,
cycle timing and limits of Release 1.3, with ``clk`` at 1.000 ns at SS.
Against Release 1.3 it carries the ECO A change (``axi_arprot`` = 0b010 and
``STATUS.IRQ``, document *Interface*, section Changes between releases),
one RTL change for power in the bound broadcaster, and the layout
recovery of this record: scan chains reordered by clock leaf, a recovery
stage on the routed layout timed on sign-off's extraction, the double
clock-gate cells barred, hold buffers sized down, and the spare cells
planned again. ``tb/`` equals its locked copy, that of Release 1.4.

Candidate run
-------------

Commit 25fb902 was cloned into an empty folder beside the project, with an
empty build folder, and built with ``make signoff`` at eight threads. The
flow ran from the kit set-up to GDS, and the routed and final DEFs are
those of run ``r16k`` byte for byte. The sign-off run then passed every
check but the record, whose figures were still Release 1.3's (cell area
9,012.1 against 9,327.6 um2, power 50.55 against 52.03 mW, wire length
553,865 against 528,823 um), so ``make signoff`` stopped with exit 2
after 34 minutes 24 seconds, before the project's checks. A second whole
sign-off run on the same build, with ``--record``, gave::

   PASS  lock         3 of 3 items passed
   PASS  placement    4 of 4 items passed
   PASS  equiv        6 of 6 items passed
   PASS  lvs          7 of 7 items passed
   PASS  slack        42 of 42 items passed
   PASS  bench        16 of 16 items passed
   PASS  coverage     3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  power        4 of 4 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  clocks       16 of 16 items passed
   PASS  sdc          23 of 23 items passed
   N/A   record       24 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS tka: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

and its figures are committed in ``runs/signoff.csv`` (c3fcd7a). The
``rtl`` check passed with a note that 701 of 38,578 compare points rest
on 20,000 random cycles rather than a proof, among them bits of the
bound broadcaster's output register; the project's equivalence check,
below, proved the final netlist equal to the RTL.

The project's checks of ``make signoff`` were then run on the same build
(``make -k`` at four threads, beside the record run). The spare-cell ECO
trial and the power cases were not run on it.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - check
     - result on r16k
   * - per-layer R and C (``check-rc``)
     - FAIL: M7 capacitance 5.8% off extraction (0.942), limit 5%; M2 to
       M6 within 4.5%, resistance within 0.7% (listed)
   * - global-route slack, 200 worst
     - PASS: 0 outside 45 ps, median -9.2 ps, worst -24.4 ps
   * - clock trees
     - PASS at SS, TT and FF; ``clk`` at SS 27.8 ps among registers,
       registers' mean 263.4 ps
   * - SLVT share
     - PASS: 6.94% synthesized, 1.80% routed
   * - memory leads
     - FAIL at SS: the node memory's lead of 110.5 ps lies outside an
       empty window (setup in 66.6 ps, out 18.8 ps); every memory inside
       its hold window at FF; fixed in the flow after the candidate (r16l)
   * - path classes
     - 0 failing ``clk`` endpoints
   * - own drop run, default activity, x 1 / x 1.176
     - 2.61% / 2.62% (VDD)
   * - own drop run, workload activity, x 1 / x 1.176
     - 1.19% / 1.19% (VSS)
   * - equivalence, placed and final
     - PASS, proved
   * - scan shift, placed and final
     - PASS, 16 chains, 12,327 flip-flops, 13,817 bits at ``scan_out``
   * - unknowns after reset
     - PASS on the synthesized, placed and final netlists
   * - hand-off views and read-back
     - PASS: abstract, six timing models, GDS, both modes' constraints
   * - models against flat timing, per port
     - FAIL at SS in ``func``: ``ahb_hwdata[2]`` input hold, model 5.6 and
       6.1 ps above flat (listed); the other modes and corners were not
       compared after it
   * - 850 MHz run (``clk`` at 1.176 ns)
     - setup +181.6 ps at SS, hold +11.1 ps at FF, both modes
   * - standard-cell area, hold buffers (``cell-area``, ``hold-buffers``)
     - PASS: 8,862.0 um2 (limit 8,876), spares 1.80% and 1.69%; 1,518 hold
       buffers (limit 2,400)
   * - power split (``power-split``)
     - failed first on an unnamed primitive in a clock-gate model, which
       the timer's reader does not take; with that left out of the
       activity (commit after the candidate) PASS: 12.55 mW against
       sign-off's 12.59 mW, limit 12.7 mW
   * - guard bands (``guard-bands``)
     - 90% points of stage slack less final slack: placement +57.4 ps
       (band 40), clock tree +42.2 ps (band 15), global route within;
       see Open items
   * - port leads, recovery cases
     - ``port-leads`` listed 67 clock gates above input-capture registers
       at FF and SS; ``recovery-cases`` saw the area limit, the spares'
       share, the port-lead list and the hold-buffer limit each fail on
       its bad input; the power limit failed at 1 mW as it must, run by
       hand with the power split's fix

Fix after the candidate (run r16l). The memory-lead miss lay in the
recovery stage: on the routed layout before recovery the node memory's
paths kept 158.1 ps in and 67.0 ps out at SS and its lead was inside its
window. Recovery held only the worst path of the design to its 10 ps
floor, and took cells on the memory paths to LVT and to smaller sizes
until those paths stood at 66.6 and 18.8 ps, below the 50 ps that the
memories' derated typical views keep. Recovery now also holds the
memories' paths in and out at that margin, or at what they had if less.
From the same routed layout (run ``r16l``) the node memory keeps 65.9 ps
in and 50.7 ps out, ``make memory-leads`` passes, and the standard cells
take 8,861.9 um2 with 1,520 hold buffers; setup is +1.0 ps and hold
+10.7 ps at the ECO stage. A whole sign-off run on r16l passed all 28
checks but the record, which has no row for that run's name: setup
+2.7 ps at SS, hold +10.7 ps at FF, power 50.55 mW, within 0.1% of r16k
in cell area, power and wire length.

Not run: the clean-checkout ``make signoff`` of one commit with the
record in place, which takes about three hours on this machine (layout
11 minutes, sign-off 34 minutes, and the project's checks with the
netlist simulation for activity, the hand-off views and the spare-cell
ECO trial's own sign-off run).

Measurements
------------

The plan asked for four measurements before any fix, on the Release 1.3
layout (run ``r13h``) or on the first layout of the folded RTL by the
unchanged flow (run ``r15a``). The scripts are the make targets of the
document *Flow*, section Layout measurements.

- Hold buffers by class (``make hold-buffers``, r13h): 2,352 on scan hops,
  whose capture clock came a median 25 ps after the launch clock at FF,
  2,069 on port inputs, 212 between registers under different clock
  gates, 43 under the same gate and 57 on memory inputs, 4,733 in all.
- Standard-cell power at TT on the workload (``make power-split``, r13h):
  14.02 mW against sign-off's 14.05 mW, of which register clock pins
  4.08 mW, clock buffers 3.55 mW, clock gates 1.0 mW, logic 3.0 mW, the
  rest of the registers 1.61 mW, hold buffers 0.56 mW and spares 0.21 mW.
  2,664 register bits had no clock gate, 1,127 of them in the bound
  broadcaster and 718 in the dot-product lanes.
- The layout tool's own extraction against the flow's (``make
  extraction-gap``): 8.3% more capacitance and 10.7 ps less setup. No
  option of the tool changes it, so the recovery and ECO stages extract
  as sign-off does.
- Port-input hold (``make port-leads`` and ``make hold-buffers``, run
  r15f): 2,003 of 2,272 hold buffers on paths from input ports, 728 behind
  ``qry_data`` into the query-word register, 691 behind ``axi_rdata``
  into the AXI skid and 536 behind ``cand_data`` into the beat register,
  two to three a bit. Those banks' registers were clocked 22 to 33 ps
  after the registers' mean at FF, from which every input's minimum delay
  of 0 ps counts, and 38 to 56 ps after it at SS.

Causes and fixes
----------------

Each fix went in at its cause, and each figure names its run
(``runs/runs.csv``).

Scan hops (review case P5). The chains were stitched by location before
the clock tree, so neighbours sat on different clock leaves and every hop
between leaves carried their skew at FF. The clock-tree stage now puts
each ``clk`` chain in order of clock leaf over its own flip-flops, latest
clock first in each run of four leaves, before hold repair. Hops between
leaves fell from 7,868 to 1,483 and scan-hop buffers from 2,352 to 366
(r15b); on the candidate layout 1,563 hops remain between leaves, 364 of
them to a later clock.

Recovery after routing (cases P2, P3). The stages repair hold to 15 ps on
estimates, and the routed layout needs 10.5 ps. A recovery stage in two
passes, each timed on sign-off's extraction of the layout before it,
takes SLVT cells with 40 ps of setup to LVT, cells with 40 ps of setup and
at most four loads to their smallest size, and removes hold buffers whose
paths keep 10.5 ps at FF plus a 1.5 ps guard. The ECO stage's hold repair
no longer pads ends that meet the margin. On the release layout the first
pass took 3,106 SLVT cells to LVT, 1,821 cells to their smallest size and
removed 288 hold buffers; the second removed 12.

Bound broadcaster power (the RTL change). The power split showed 1,127
ungated bits in the bound broadcaster: its 64 slots' bounds were written
in the cycle of the update, under an enable that waits for the compare
of the new bound with the stored one, and synthesis judged that enable
too late for a clock gate. The store is now written one cycle later from
three registers (valid, slot, bound), so each slot's write enable is a
decode of registers, and reads in the cycle between take the waiting
bound through a bypass, so that every slot reads as if written at once.
An initialisation of the same slot in the same cycle still wins, and the
waiting write has no reset, as the table has none, so a store in the
cycle that reset starts is still written. Synthesis then gave 732 clock
gates for 10,668 bits against 668 for 9,644; the ungated bits fell from
2,664 to 1,663 and the standard cells from 14.05 to 12.67 mW (sign-off's
power run on r16a). The locked bench, coverage and mutants pass
(``signoff run --only lock,design,bench,mutants,coverage``: bench 16 of
16, coverage 3 of 3, mutants 2 of 2), and equivalence of the final
netlist with the changed RTL is proved in the release run.

Clock-gate sizes. With the folded RTL the standard-cell area of two
placements of one netlist differed by 98 um2 (runs r16a and r16c), and
the difference lay in the clock gates: the tree builder took 60 or 217
of the 732 gates, all ICGx4 after synthesis, to ICGx8DC (0.70 um2
against 0.31), though a gate drives one bank of 8 to 31 registers or a
few leaf buffers. The double cells ICGx4DC and ICGx8DC are barred in
every stage. On one placement that took the standard cells from 8,975.9
to 8,902.9 um2 and their power from 13.28 to 12.59 mW (r16c and r16e).

Hold-buffer sizes. Hold repair gave 897 of the 1,461 hold buffers of run
r16h the BUFx4, where a BUFx2 only adds delay to a path that needs it.
Hold buffers now join the size recovery under its setup and hold guards.
From r16h's routed layout (run r16k, the candidate) 1,451 of 1,518
hold buffers ended as BUFx2, and the standard cells took 8,862.0 um2
against 8,882.2, with power at 12.59 mW against 12.64.

Spares (case P4). The cluster plan was set again from the release's cell
count: 22 um squares, a control cluster only where 200 control cells
share a square, and 13 cells a cluster (two inverters, a buffer, NAND2,
NOR2, AOI21, OAI21, AOI22, OAI22, XOR2, AO22 and two flip-flops), so that
a cluster is about the size of 13 average cells and the shares by count
and by area stay together. The candidate has 73 clusters, 949 spare
cells, 1.80% of the other cells by count and 1.69% by area with their
ties, and every cell within 17.3 um of a cluster. ``make cell-area`` now
fails a share outside 1% to 2%; it failed on run r15f at 2.10%.

Hand-off models. The models are compared with flat timing port by port
(document *Hand-off views*). The group comparison had hidden a 9.4 ps
early error on ``ahb_hrdata[30]``, from the model writer timing the
inputs of a gate that share a net together; the models are written with
each input timed apart. One per-port miss stays listed (Open items).

Port-input clock lead, the third attempt at the area target (cases C1 to
C5). The clock-tree stage can feed the clock gates above named
input-capture banks from a tap ahead of their own clock, bound per gate
by the hold at FF of what the bank launches (scan hops left out, since
the reorder puts the led leaves at the head of each chain), by the setup
at SS into the bank and its gate's enable, and with none for a bank that
reaches an output port; the query words lead only with the query-vector
memories. It was tried on the beat and query-word banks (asked 30 ps) and
is not kept: the plan keeps it only if hold buffers, area and power all
fall against the same placement without it, and no variant did.

.. list-table::
   :header-rows: 1
   :widths: 34 12 14 14 13 13

   * - run (placement)
     - led gates
     - hold buffers
     - area (um2)
     - power (mW)
     - setup (ps)
   * - r16e (r16b's), no lead
     - 0
     - 1,501
     - 8,902.9
     - 12.593
     - +0.7
   * - r16d, a clock buffer at each gate
     - 16
     - 1,431
     - 8,848.0
     - 12.608
     - +3.9
   * - r16h (r16f's), no lead
     - 0
     - 1,461
     - 8,882.2
     - 12.637
     - +6.9
   * - r16f, a clock buffer at each gate
     - 16
     - 1,496
     - 8,856.6
     - 12.653
     - +5.1
   * - r16g, each gate on its tap directly
     - 16
     - 1,498
     - 8,878.4
     - 12.642
     - +3.7
   * - r16i, directly, off the memories' taps
     - 16
     - 1,462
     - 8,858.6
     - 12.603
     - +0.2
   * - r16j, buffered, off the memories' taps
     - 16
     - 1,719
     - 8,886.3
     - 12.640
     - +7.2

Power is the sign-off command's power run (``--only power``) less the
memories, setup the ECO stage's on sign-off's extraction. The query-word
group was left out on every run from r16d by its own bound: one of its
gates launched a path with about 8 ps of hold at FF before repair. The
beat banks' port buffers fell by 60 to 142 (952 on r16f against 1,094 on
r16h), but the query-vector memories' input buffers rose by 46 to 164
(341 against 177 on r16f), since the led gates loaded the tree above the
memories' clock buffers, in r16f on the same tap net; keeping the gates
off those nets (r16i, r16j) left a smaller or no gain. A clock buffer at
each led gate costs about 40 uW of clock power at the full clock rate,
more than the hold buffers it saves. The block's list of led banks is
therefore empty.

The lead runs also show how far one flow's area moves between placements
of one netlist: 8,848.0 to 8,975.9 um2, mostly in clock gates and hold
buffers. The candidate's 8,862.0 um2 is 14 um2 under the target.

Before and after
----------------

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Figure
     - Release 1.3 (r13h, 081c7b2)
     - Release 1.5 candidate (r16k, 25fb902)
   * - sign-off verdict
     - ``SIGNOFF PASS``
     - ``SIGNOFF PASS`` (run with ``--record``)
   * - setup, SS, ``func`` / ``shift``
     - +12.2 / +291.1 ps
     - +5.6 / +215.0 ps
   * - hold, FF, ``func`` / ``shift``
     - +11.5 / +11.5 ps
     - +11.1 / +11.1 ps
   * - setup, SS, at 850 MHz (1.176 ns)
     - +188.2 ps
     - +181.6 ps
   * - synthesized cells
     - 46,192
     - 45,573
   * - routed standard cells, sign-off's cell area
     - 57,310, 9,327.6 um2
     - 53,903, 9,012.1 um2
   * - standard-cell area without fill and spares
     - 9,150.8 um2
     - 8,862.0 um2 (target 8,876)
   * - SLVT / LVT share, routed
     - 11.79% / 17.73%
     - 1.80% / 26.05%
   * - hold buffers, by class
     - 4,733: scan hops 2,352, ports 2,069, different gates 212, same
       gate 43, memories 57
     - 1,518: scan hops 184, ports 1,150, different gates 5, same gate
       1, memory inputs 178 (target 2,400)
   * - spare cells
     - 86 clusters, 1.93% of the area, every cell within 16.7 um
     - 73 clusters, 949 cells, 1.80% by count, 1.69% by area, every cell
       within 17.3 um
   * - power, workload at TT, all / standard cells
     - 52.0 / 14.05 mW
     - 50.55 / 12.59 mW (target 12.7)
   * - standard cells by class (power split)
     - clock buffers 3.55, gates 1.0, register clock pins 4.08, rest of
       the registers 1.61, logic 3.0, hold buffers 0.56, spares 0.21 mW
     - clock buffers 3.33, gates 0.83, register clock pins 2.97, rest of
       the registers 1.54, logic 3.52, hold buffers 0.18, spares 0.18 mW
   * - register bits without a clock gate
     - 2,664
     - 1,663 (bound broadcaster 126, dot-product lanes 718)
   * - static drop, sign-off, worst rail
     - 1.17% (8.17 mV)
     - 1.35% (9.47 mV)
   * - own drop run, default activity, x 1 / x 1.176 (VSS)
     - 2.44% / 2.45%
     - 2.51% / 2.52%
   * - own drop run, workload activity, x 1 / x 1.176 (VSS)
     - 0.92% / 0.94%
     - 1.19% / 1.19%
   * - ``clk`` at SS: registers' mean, skew among registers
     - 276.0 ps, 33.7 ps
     - 263.4 ps, 27.8 ps
   * - memory leads at SS
     - 29.6 to 197.4 ps, each inside its window
     - -2.0 to 110.5 ps; the node memory outside (r16l: inside)
   * - wire length
     - 528,823 um
     - 553,865 um
   * - per-layer R and C, worst layer
     - 2.5% (M7 C)
     - 5.8% (M7 C), listed
   * - global-route slack, 200 worst
     - 0 outside 45 ps, worst -20.7 ps
     - 0 outside 45 ps, worst -24.4 ps
   * - testbench
     - 12 of 12 runs, RTL and both netlists
     - bench 16 of 16 items, gate simulation 24 of 24
   * - line / branch coverage
     - 99.87% / 99.49%
     - 99.87% / 99.50%
   * - mutants, all / control
     - 90% / 100%
     - 90% / 100%
   * - DRC, LVS, routing markers
     - 0
     - 0

Figures of the candidate are the sign-off run's with ``--record``, and
the project's checks on its build; the standard-cell area is ``make
cell-area``'s, the classes ``make hold-buffers`` and ``make
power-split``. The SLVT share fell as recovery took 3,106 SLVT cells to
LVT; the wire grew by 4.7% with the second spare flip-flop and the
recovery's routes again.

Open items
----------

- The clean-checkout ``make signoff`` of one release commit with the
  record in place has not been run. The candidate's own run stopped at
  the record check, whose figures were Release 1.3's; the sign-off was
  then run again with ``--record`` and passed, and the project's checks
  were run on that build by hand. The fix of r16l and the power split's
  fix came after the candidate's commit.
- ``release_1_5_rc_m7``: the per-layer table misses on M7 by 5.8%. A
  refit over this flow's layouts needs a new layout.
- ``handoff_flat_ahb_hwdata_2``: the hand-off model asks 5.6 and 6.1 ps
  more input hold than flat timing on one AHB input at SS in ``func``;
  its cause is not found, and the other modes and corners were not
  compared on the candidate after it. ``handoff_flat_res_valid`` stays
  listed from Release 1.3's views.
- The guard bands were not renewed. On the candidate the placement and
  clock-tree stages' slack lies above the final slack by up to 57.4 and
  42.2 ps at the 90% point, beyond their bands of 40 and 15 ps. The
  recovery stage takes setup down to its floor on purpose after routing,
  so these points mix the estimates' error with what recovery spends,
  and the bands' basis (layouts built without bands, before recovery)
  was not rebuilt.
- The spare-cell ECO trial was not run on the candidate, and of the
  power cases only the limit case was run.
- The memories keep typical-only timing views, so their paths and power
  are estimates, as in every release.
