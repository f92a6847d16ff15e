Release 1.5
===========

Release 1.5 is the 1.0 GHz grade with ECO A in the RTL and testbench, laid
out again, at commit ec2cb0d. Its layout, run ``r17b``, was rebuilt and
signed off from a clean checkout of that commit with every project check
passed, the row of ``tb/pending`` aside. It keeps the outline, pins,
port budgets, cycle timing and limits of Release 1.3, with ``clk`` at
1.000 ns at SS. Against Release 1.3 it carries the ECO A change
(``axi_arprot`` = 0b010 and ``STATUS.IRQ``, document *Interface*, section
Changes between releases), one RTL change for power in the bound
broadcaster, and the layout recovery of this record: scan chains
reordered by clock leaf, a recovery stage on the routed layout timed on
sign-off's extraction, the double clock-gate cells barred, hold buffers
sized down, the spare cells planned again and the per-layer wire table
fitted on this flow's layouts. ``tb/`` equals its locked copy, that of
Release 1.4.

Release run of ec2cb0d
----------------------

Commit ec2cb0d was cloned into an empty folder beside the project, with
an empty build folder, and built with ``make -j3 signoff`` (three make
jobs, each tool at eight threads) and an empty ``HOME``. The run took
1 h 25 min and ended with exit status 0. Its routed and final DEFs are
those of run ``r17b`` byte for byte, and the sign-off run compared the
record and passed::

   PASS  lock         3 of 3 items passed, 0 s
   PASS  placement    4 of 4 items passed, 31 s
   PASS  design       14 of 14 items passed, 60 s
   PASS  slack        42 of 42 items passed, 211 s
   PASS  lvs          7 of 7 items passed, 248 s
   PASS  routing      6 of 6 items passed, 535 s
   PASS  equiv        6 of 6 items passed, 803 s
   PASS  power        4 of 4 items passed, 848 s
   PASS  bench        16 of 16 items passed, 977 s
   PASS  ir           2 of 2 items passed, 1008 s
   PASS  gatesim      24 of 24 items passed, 1122 s
   PASS  coverage     3 of 3 items passed, 1142 s
   PASS  drc          3 of 3 items passed, 1388 s
   PASS  mutants      2 of 2 items passed, 1453 s
   PASS  clocks       16 of 16 items passed, 1565 s
   PASS  goals        7 of 7 items passed, 0 s
   PASS  record       26 of 26 items passed, 0 s
   SIGNOFF PASS tka: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its figures are those of the run of 6711ec8 below, each to the digit
given there: setup +3.0 ps at SS in ``func`` and +161.6 ps in shift,
hold +10.5 ps at FF in both modes, 9,018.1 um2 of sign-off's cell area,
50.42 mW in all, 12.45 mW in the standard cells, static drop 1.36%
(9.52 mV). Every project check passed, with the figures of the table
below: per-layer R and C 3.4% (M7), global-route slack worst -22.8 ps,
clock trees at SS, TT and FF, SLVT 2.25%, memory leads, 0 failing
``clk`` endpoints, the drop runs (2.53% and 2.54% default, 1.18% and
1.18% workload), equivalence, scan shift and unknowns after reset on the
final netlist, 1,559 hold buffers, 8,866.0 um2 of standard cells with
spares at 1.82% and 1.72%, the power split (12.41 mW), the hand-off
views with every port of the models within 5 ps of flat timing in both
modes (nearest ``ahb_hwdata[10]`` input hold, +5.0 ps at TT), the 850
MHz run (setup +179.0 ps, hold +10.5 ps), the guard-band points (+40.3
and +9.6 ps) and each bad-input case failing as it must. The spare-cell
ECO trial, started from the released ECO stage, connected its three
pins and gave ``SIGNOFF PASS`` for ``tka_spare_trial`` with 30 checks
passed, the frozen check 12 of 12 and the record 26 of 26 among them.

Run of 6711ec8
--------------

Commit 6711ec8, which holds the flow of run ``r17b`` and its sign-off
record, was cloned into an empty folder beside the project, with an
empty build folder, and built with ``make signoff`` at eight threads and
an empty ``HOME``. The flow ran from the kit set-up to GDS in about ten
minutes, and the routed and final DEFs are those of run ``r17b`` byte
for byte. The sign-off run compared the record and passed::

   PASS  lock         3 of 3 items passed, 0 s
   PASS  placement    4 of 4 items passed, 32 s
   PASS  design       14 of 14 items passed, 70 s
   PASS  slack        42 of 42 items passed, 209 s
   PASS  lvs          7 of 7 items passed, 227 s
   PASS  equiv        6 of 6 items passed, 277 s
   PASS  bench        16 of 16 items passed, 612 s
   PASS  routing      6 of 6 items passed, 706 s
   PASS  power        4 of 4 items passed, 706 s
   PASS  coverage     3 of 3 items passed, 824 s
   PASS  ir           2 of 2 items passed, 851 s
   PASS  gatesim      24 of 24 items passed, 1055 s
   PASS  drc          3 of 3 items passed, 1291 s
   PASS  clocks       16 of 16 items passed, 1356 s
   PASS  mutants      2 of 2 items passed, 1376 s
   PASS  record       26 of 26 items passed, 0 s
   SIGNOFF PASS tka: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Setup is +3.0 ps at SS in ``func`` (``u_sorter.held_score[11]`` to
``u_sorter.fill_vid[5][2]``) and +161.6 ps in shift, and hold +10.5 ps at
FF in both modes (``qry_data[61]`` to ``u_qload.hold_data[61]``). The
``rtl`` check passed with its note that some compare points rest on
random cycles rather than a proof; the project's equivalence check below
proved the final netlist equal to the RTL. The project's checks followed
in the same run:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - check
     - result on r17b
   * - per-layer R and C (``check-rc``)
     - PASS: worst layer 3.4% (M7 capacitance); resistance within 0.7%
   * - global-route slack, 200 worst
     - PASS: 0 outside 45 ps, median -6.7 ps, worst -22.8 ps
   * - clock trees
     - PASS at SS, TT and FF; ``clk`` at SS 33.3 ps among registers,
       registers' mean 258.5 ps
   * - SLVT share
     - PASS: 6.94% synthesized, 2.25% routed
   * - memory leads
     - PASS: every memory inside its setup window at SS and its hold
       window at FF; leads 0.4 to 140.0 ps at SS
   * - path classes
     - 0 failing ``clk`` endpoints
   * - own drop run, default activity, x 1 / x 1.176
     - 2.53% / 2.54% (VSS)
   * - own drop run, workload activity, x 1 / x 1.176
     - 1.18% / 1.18% (VSS)
   * - equivalence, placed and final
     - PASS, proved
   * - scan shift, placed and final
     - PASS, 16 chains, 12,327 flip-flops, 13,817 bits at ``scan_out``
   * - unknowns after reset
     - PASS on the synthesized, placed and final netlists
   * - hand-off views and read-back
     - PASS: abstract, six timing models, GDS, both modes' constraints
   * - models against flat timing, per port
     - PASS in both modes at SS, TT and FF: 4,072 figures in ``func`` and
       4,068 in shift within the tolerance, the setup of ``rst_n`` listed
       in ``func``; nearest ``ahb_hwdata[10]`` input hold, +4.7 ps at SS
       and +5.0 ps at TT in shift (see Open items)
   * - 850 MHz run (``clk`` at 1.176 ns)
     - setup +179.0 ps at SS, hold +10.5 ps at FF, both modes
   * - standard-cell area, hold buffers (``cell-area``, ``hold-buffers``)
     - PASS: 8,866.0 um2 (limit 8,876), spares 1.82% and 1.72%; 1,559 hold
       buffers (limit 2,400)
   * - power split (``power-split``)
     - PASS: 12.41 mW against sign-off's 12.45 mW, limit 12.7 mW; the empty
       file, the wrong scope and a limit of 1 mW each failed as they must
   * - guard bands (``guard-bands``)
     - 90% points of stage slack less routed slack: placement +40.3 ps
       (band 40), clock tree +9.6 ps (band 15)
   * - port leads, recovery cases
     - ``port-leads`` listed 67 clock gates above input-capture registers
       at FF and SS; ``recovery-cases`` saw the area limit, the spares'
       share, the port-lead list and the hold-buffer limit each fail on
       its bad input
   * - spare-cell ECO trial (``spare-eco-trial``)
     - FAIL on the frozen check, since the target started from the layout
       before the ECO stage (below); with the target mended and started
       from the released ECO stage, ``SIGNOFF PASS`` for
       ``tka_spare_trial`` on the same layout (29 checks, frozen 12 of 12,
       three pins connected anew, no cell changed)

The spare-cell ECO trial is the one project check of this run that
failed. It had started from the recovered layout, before the ECO stage's
78 repair changes and its decap cells, so its sign-off failed the frozen
check on placement (6 changes) and base layers (371), and the run was
stopped 2 hours 11 minutes in, during that sign-off. Commit 287b0d3
starts the trial from the released ECO stage's database and extraction
and changes nothing else. The trial then passed the frozen check on the
same layout, and would have failed the record check: the trial's
recorded figures were still those of Release 1.1 (1.176 ns, 9,208.7 um2).
Its figures were written again by a whole sign-off run with
``--record`` of the trial built by the mended target on the same layout
(commit 5230846), which gave ``SIGNOFF PASS`` for ``tka_spare_trial``
with 29 checks passed. A clean-checkout run of commit 5230846, which
holds both fixes, was cut short about an hour in, with every check that
had reported passed. The release run of ec2cb0d above, whose layout
inputs are those of 5230846 and 6711ec8, ran to its end.

Earlier candidate. The first candidate, run ``r16k`` of commit 25fb902,
was rebuilt byte for byte by the same kind of run, which stopped at the
record check because the record still held Release 1.3's figures. A
whole sign-off run on it with ``--record`` passed (setup +5.6 ps, hold
+11.1 ps), and the project's checks on its build found three misses:
the memories' lead check, the per-layer table on M7 and the hand-off
model of ``ahb_hwdata[2]``. Each is a cause below, with its fix or what
stands in its place.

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
no longer pads ends that meet the margin. On the release layout (r17b)
the first pass took 6,670 SLVT cells to LVT, 2,021 cells to their
smallest size and removed 681 hold buffers; the second removed 38.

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
and by area stay together. The release layout has 74 clusters, 962 spare
cells, 1.82% of the other cells by count and 1.72% by area with their
ties, and every cell within 17.6 um of a cluster. ``make cell-area`` now
fails a share outside 1% to 2%; it failed on run r15f at 2.10%.

Hand-off models. The models are compared with flat timing port by port
(document *Hand-off views*). The group comparison had hidden a 9.4 ps
early error on ``ahb_hrdata[30]``, from the model writer timing the
inputs of a gate that share a net together; the models are written with
each input timed apart.

Memory paths in recovery. On r16k the memories' lead check failed at
SS on the node memory. Before recovery its paths kept 158.1 ps in and
67.0 ps out, and its lead lay inside its window. Recovery held only the
worst path of the design to its floor and took cells on the memory paths
to LVT and to smaller sizes until those paths stood at 66.6 and 18.8 ps,
below the 50 ps that the memories' derated typical views keep. Recovery
now also holds the memories' paths at that margin, or at what they had if
less. From the same routed layout (run ``r16l``) the node memory kept
65.9 ps in and 50.7 ps out and the check passed; on the release layout
every memory is inside its window.

Per-layer wire table. The table of Release 1.3 put the M7 capacitance of
r16k at 0.942 of extraction, 5.8% off against the 5% limit. A refit over
runs r15f, r16a, r16e and r16k put those four within 2.5% and then missed
on the layout built with it by 5.4% on M7 (run ``r17a``). Over these
layouts the median M7 ratio falls as the count of judged M7 nets rises
(594 nets on r13h read 1.040, 850 on r17a read 0.946 with the first
refit), because the added nets are shorter and carry more of their
capacitance in via pads, which the estimator does not model. The table
of the release pools r16a, r16e, r16k and r17a (M7 0.1956 fF/um against
0.1649), puts all four within 3.5%, and passed at 3.4% on the release
layout (document *Timing correlation*, section Fitted values).

Hand-off port buffers. The model of r16k gave ``ahb_hwdata[2]`` 5.6 and
6.1 ps more input hold slack at SS than flat timing, the optimistic side
for a top. Its single port buffer sat 80 um from its pin, where the
placer had drawn it towards its six loads, and a model lumps the port
net's wire (1.49 kohm and 14.3 fF) into the pin's capacitance (document
*Hand-off views*, section Port buffers far from their pins). A layout that
takes such buffers back to their pins at placement when they lie over
20 um away (run ``r17c``, four buffers) passed the comparison in the
functional mode at every corner. It is not in the release: the same run
came out at 8,903.8 um2, since global-route repair sized 2,254 cells up
and 106 down where r17b's sized 1,999 up and 1,383 down, and the memories' lead check failed on the node memory by 0.5 ps:
recovery's first pass took the memory paths from 94.1 ps to the 50 ps
margin, and its new routes left them at 49.3 ps. A second trial that
kept global-route setup repair to the cells of missing paths (run
``r17d``, from r17c's clock tree) took the area to 8,859.4 um2, but its
routed layout left the node memory at 30.0 ps out and a vector-ID memory
at 39.6 ps in, and the check failed again. No stage before recovery
keeps the memories' 50 ps, and recovery keeps no guard for its new
routes on them; r17b came out of routing at 111.6 ps and of recovery's
first pass at 50.5 ps.
The release layout keeps its three AHB buffers about 80 um from their
pins, and passes the comparison with up to +5.0 ps.

Guard bands. The guard-band figures compared each stage's slack with the
final layout, after recovery had spent setup slack on purpose, and so
read +57.4 and +42.2 ps at the 90% point on r16k against bands of 40 and
15 ps. They now compare with the routed layout before recovery, as the
global-route check does. On the release layout (built with the bands)
the points are +40.3 ps at placement and +9.6 ps after the clock tree.
A layout of the same flow built without bands (run ``r17e``), the bands'
basis, gave +0.5 and +4.9 ps, inside both bands, so they were not
renewed.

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
buffers. The release layout's 8,866.0 um2 is 10 um2 under the target,
and the trial layouts r17c to r17e, each one change away from it, came
out between 8,831.2 and 8,903.8 um2.

Before and after
----------------

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Figure
     - Release 1.3 (r13h, 081c7b2)
     - Release 1.5 (r17b, ec2cb0d)
   * - sign-off verdict
     - ``SIGNOFF PASS``
     - ``SIGNOFF PASS``, record 26 of 26
   * - setup, SS, ``func`` / ``shift``
     - +12.2 / +291.1 ps
     - +3.0 / +161.6 ps
   * - hold, FF, ``func`` / ``shift``
     - +11.5 / +11.5 ps
     - +10.5 / +10.5 ps
   * - setup, SS, at 850 MHz (1.176 ns)
     - +188.2 ps
     - +179.0 ps
   * - synthesized cells
     - 46,192
     - 45,573
   * - routed standard cells, sign-off's cell area
     - 57,310, 9,327.6 um2
     - 54,106, 9,018.1 um2
   * - standard-cell area without fill and spares
     - 9,150.8 um2
     - 8,866.0 um2 (target 8,876)
   * - SLVT share, routed
     - 11.79%
     - 2.25%
   * - hold buffers, by class
     - 4,733: scan hops 2,352, ports 2,069, different gates 212, same
       gate 43, memories 57
     - 1,559: scan hops 213, ports 1,323, different gates 16, same gate
       1, memory inputs 6 (target 2,400)
   * - spare cells
     - 86 clusters, 1.93% of the area, every cell within 16.7 um
     - 74 clusters, 962 cells, 1.82% by count, 1.72% by area, every cell
       within 17.6 um
   * - power, workload at TT, all / standard cells
     - 52.0 / 14.05 mW
     - 50.42 / 12.45 mW (target 12.7)
   * - standard cells by class (power split)
     - clock buffers 3.55, gates 1.0, register clock pins 4.08, rest of
       the registers 1.61, logic 3.0, hold buffers 0.56, spares 0.21 mW
     - 12.41 mW: clock buffers 3.10, gates 0.89, register clock pins
       2.99, rest of the registers 1.55, logic 3.50, hold buffers 0.20,
       spares 0.18 mW
   * - register bits without a clock gate
     - 2,664
     - 1,663 (bound broadcaster 126, dot-product lanes 718)
   * - static drop, sign-off, worst rail
     - 1.17% (8.17 mV)
     - 1.36% (9.52 mV, VSS)
   * - own drop run, default activity, x 1 / x 1.176 (VSS)
     - 2.44% / 2.45%
     - 2.53% / 2.54%
   * - own drop run, workload activity, x 1 / x 1.176 (VSS)
     - 0.92% / 0.94%
     - 1.18% / 1.18%
   * - ``clk`` at SS: registers' mean, skew among registers
     - 276.0 ps, 33.7 ps
     - 258.5 ps, 33.3 ps
   * - memory leads at SS
     - 29.6 to 197.4 ps, each inside its window
     - 0.4 to 140.0 ps, each inside its window
   * - wire length
     - 528,823 um
     - 552,005 um
   * - per-layer R and C, worst layer
     - 2.5% (M7 C)
     - 3.4% (M7 C)
   * - global-route slack, 200 worst
     - 0 outside 45 ps, worst -20.7 ps
     - 0 outside 45 ps, worst -22.8 ps
   * - hand-off models against flat timing
     - every port within the tolerance
     - every port within the tolerance, nearest +5.0 ps
       (``ahb_hwdata[10]`` hold, TT, shift)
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

Figures of Release 1.5 are those of the release run of ec2cb0d, equal to
those of the run of 6711ec8: sign-off's, and the project's checks on the
same build. The standard-cell area is ``make
cell-area``'s, the classes ``make hold-buffers`` and ``make
power-split``. The SLVT share fell as recovery took 6,670 SLVT cells to
LVT; the wire grew by 4.4% with the second spare flip-flop and the
recovery's routes again.

Open items
----------

- The memories' setup margin of 50 ps at SS has no guard before the
  recovery stage, and recovery keeps none for its new routes. The
  release layout came out of routing with 111.6 ps on the memory paths
  and of recovery's first pass with 50.5 ps, and its lead check passes;
  the trial layouts r17c and r17d failed it (49.5 and 30.0 ps). The cure
  is a margin on the memory paths in the stages' setup repair and a
  wire guard in recovery, as hold has one; it changes the layout and was
  not made in this release.
- Three AHB write-data inputs (``ahb_hwdata[2]``, ``[9]`` and ``[10]``)
  have their port buffer about 80 um from the pin, and their models read
  up to 5.0 ps more input hold slack than flat timing (``ahb_hwdata[10]``
  at TT in shift), inside the 5 ps tolerance but on its edge and on the
  optimistic side. Port buffers taken back to their pins (run r17c) cure
  it, and wait for the memory guard above.
- ``handoff_flat_res_valid`` stays listed in ``tb/pending`` with its
  cause in the timers, though ``res_valid`` reads +0.0 ps on the release
  layout.
- The standard-cell area sits 10 um2 under its target, while layouts one
  change away from the release came out between 8,831.2 and 8,903.8 um2.
  The bands' basis layout without guard bands (r17e) gave 8,831.2 um2
  with +0.5 and +4.9 ps at the bands' 90% points, so bands of 5 ps would
  be enough on this table; they were not lowered, since that changes the
  layout.
- The memories keep typical-only timing views, so their paths and power
  are estimates, as in every release.
