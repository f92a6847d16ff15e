Release notes
=============

Each release of Adour-TKA, newest first: what it is, the commit that
builds it, how it was signed off and what stayed open. Each release's run
record in ``runs/`` holds the sign-off lines, the causes and fixes and a
before-and-after table.

Release 1.8
-----------

Release 1.8 is Release 1.7's RTL, testbench and placement with global
routes timed on the kit's extraction rules, laid out again, at commit
c124400. ``make signoff`` on a clean checkout of that commit rebuilt the
layout of run ``r20c`` byte for byte and gave ``SIGNOFF OPEN`` for
``tka`` (28 checks passed, record 31 of 31, goals open on the two listed
insertion-rate figures alone). The project's checks passed, the
global-route slack check among them, except the standard-cell area,
which ``tb/pending`` lists. The spare-cell trial gave ``SIGNOFF OPEN``
(29 checks passed, frozen and record among them, goals open as for
``tka``).

- Flow: the global-route and route stages estimate global routes from
  the kit's extraction rules, and the global-route slack check times the
  same estimate. The per-layer table had priced the clock nets like
  signal nets, and on Release 1.7's layout one of the 200 worst
  endpoints lay 48.1 ps from its routed slack. On ``r20c`` all lie within
  28.2 ps.
- Recovery keeps the routed layout's own setup as its floor where that
  is below 10 ps, and leaves the drivers of memory inputs at their size.
- The standard-cell area (9,097.9 um2) and the two five-slot insertion
  figures stay listed in ``tb/pending``.

Release 1.7
-----------

Release 1.7 is Release 1.6's RTL with two more insertion-rate cases in
the testbench and a new layout, at commit 438442c. ``make signoff`` on a
clean checkout of that commit rebuilt the layout of run ``r19e`` byte for
byte and gave ``SIGNOFF OPEN`` for ``tka`` (28 checks passed, record 31
of 31, goals open on the two listed insertion-rate figures alone). The
project's checks passed but the standard-cell area and the global-route
slack check, both listed in ``tb/pending``, and the spare-cell trial
failed its record on the bench figures alone, which commit 079c175
renews.

- Testbench: the workload run measures the insertion rate beside the
  re-rank's survivor reads for five slots of one parity taking
  candidates in turn, each replacing one leaf, and for the same slots
  stepping through their leaves in step. Sign-off goals of 2.02 bound
  both, and at 16 lanes ``make lanes16-figures`` does, in CI.
- The rate is not met for such streams (2.1309 and 2.1038 cycles per
  insertion at 32 lanes), and the specification's section Vector ID
  store says why the two ID macros cannot hold it. ``tb/pending`` lists
  both figures, so sign-off ends ``SIGNOFF OPEN`` on the goals.
- Layout: a spare cluster in every square that holds a cell, so every
  cell lies within 17.0 um of one, and hold repaired to 11.5 ps in the
  ECO stage. Three attempts at the area target missed it (run record
  *Release 1.7*).

Release 1.6
-----------

Release 1.6 is Release 1.5 with the vector-ID store changed and laid out
again, at commit 2e01c74. ``make signoff`` on a clean checkout of that
commit rebuilt the layout of run ``r18c`` byte for byte and gave
``SIGNOFF PASS`` for ``tka`` (29 checks passed, record 29 of 29). The
project's checks passed, the spare-cell ECO trial among them
(``SIGNOFF PASS`` for ``tka_spare_trial``, 30 checks), except the
standard-cell area, which is over its target by the copies. One repair
buffer lies 28.6 um from its nearest spare cluster, against 20 um. Both
misses stand in ``tb/pending``.

- RTL: the ID store keeps copies of the four ID words written last, so an
  insertion whose word has a copy leaves its macro to the re-rank's
  survivor reads, and the macro of a word is leaf bit 2 exchanged on
  slots of odd parity. The specification's Vector ID store section and
  the interface's engine timing say when a survivor read can still stop
  the engine.
- Testbench: the workload run ends with three cases of insertion beside
  the survivor reads, each held to 2.02 cycles per insertion at 32 lanes
  and, in CI, at 16 lanes. ``tb/tka_tb.sv``, ``tb/tka_ref_pkg.sv`` and
  ``tb/README.rst`` were out of the testbench lock for this change.
- Layout: recovery holds the memories' paths 10 ps above their margin.
- Sign-off: the limits file gives the planned size of 50,000 cells, and
  the spare-cell trial states the true reason for its configuration
  crossing.
- Figures: insertion beside the survivor reads 2.002, 2.002 and 2.000
  cycles (2.140 before on the one-leaf case), setup +2.5 ps at SS, hold
  +10.8 ps at FF, 1,914 hold buffers, 9,112.5 um2 of standard cells
  against the target of 8,876 (listed in ``tb/pending``), 12.28 mW of
  standard-cell power at TT on the workload (limit 12.7), SLVT 1.81%.

Release 1.5
-----------

Release 1.5 is the 1.0 GHz grade with ECO A in the RTL and testbench,
laid out again for power and area, at commit ec2cb0d. ``make signoff``
on a clean checkout of that commit rebuilt the layout of run ``r17b``
byte for byte, gave ``SIGNOFF PASS`` for ``tka`` (29 checks passed,
record 26 of 26) and passed every project check, the spare-cell ECO
trial among them (``SIGNOFF PASS`` for ``tka_spare_trial``, frozen 12 of
12). An earlier clean-checkout run of commit 6711ec8 gave the same
layout and figures, and failed only the trial, whose target then
started from the layout before the ECO stage; the target and the
trial's sign-off record were mended before the release commit.

- RTL: ECO A (``axi_arprot`` = 0b010, ``STATUS.IRQ``) is in the RTL, and
  the bound broadcaster writes a stored bound one cycle later from
  registers, with a bypass for reads in between, so that its 1,024 bound
  bits take clock gates. The locked testbench, coverage and mutants pass;
  ``tb/`` equals its locked copy, that of Release 1.4.
- Layout: scan chains reordered by clock leaf in the clock-tree stage; a
  recovery stage on the routed layout, timed on sign-off's extraction,
  with the memories' paths held at their margin; the double clock-gate
  cells barred; hold buffers sized down; spares planned again from the
  new cell count; the per-layer wire table fitted on this flow's layouts.
- Figures: setup +3.0 ps at SS and hold +10.5 ps at FF, +179.0 ps of
  setup at 850 MHz, 1,559 hold buffers against 4,733, 8,866.0 um2 of
  standard cells against 9,150.8, 12.41 mW of standard-cell power at TT
  against 14.05 (sign-off 12.45), SLVT 2.25%, spares 1.82% by count and
  1.72% by area.
- The project's checks passed in the same run: per-layer R and C (worst
  3.4%), global-route slack, clock trees, memory leads, SLVT share, path
  classes, both drop runs, equivalence, scan shift, unknowns after reset,
  the hand-off views with every port of the models within 5 ps of flat
  timing in both modes, hold buffers, area and spares, the power split,
  the port leads and the bad-input cases.
- ``tb/pending`` keeps ``handoff_flat_res_valid`` with its cause in the
  timers. The run record *Release 1.5* lists the open items: the
  memories' setup margin without a guard before recovery, three AHB
  port buffers 80 um from their pins, and the area 10 um2 under its
  target.

Earlier releases from their commits. Sign-off compares the testbench
with its locked copy, which holds ECO A's testbench from Release 1.4 on
(``tb/tka_tb.sv`` and ``tb/tka_axi_memory.sv``). The commits of Releases
1.1 to 1.4 hold the testbench from before ECO A (at 9e74508 the ECO's
testbench is a patch applied to a copy), so sign-off on their checkouts
now fails that check, and ``make signoff`` there stops after it. Their
layouts and every other sign-off check still rebuild, as these runs on
clean checkouts on 2026-12-25 show (Release 1.2 was not rebuilt). The
lock check also compares the limits file, which from Release 1.6 on gives
the planned size as 50,000 cells where the commits of Releases 1.1 to 1.5
hold 100,000, so their sign-off now fails on that file as well (not run
since the change):

- Release 1.3 and 1.4 (commit 9e74508): ``make layout`` rebuilt the
  Release 1.3 layout, run ``r13h``, byte for byte (final DEF). Sign-off
  of ``tka`` on it passed 28 checks, the record among them (26 of 26),
  and failed the testbench lock check alone. ``make eco-a-signoff``
  then applied ECO A, and sign-off of ``tka_eco_a`` passed 29 checks,
  the frozen check (11 of 11) and the record (26 of 26) among them, and
  failed the same check alone. Commit 081c7b2 has the same constraints,
  testbench and sign-off configuration of ``tka``; its layout flow
  differs only in the router hook's layer-range call, which the Release
  1.3 section records as giving the same routed DEF.
- Release 1.1 (commit 9251e76): ``make layout`` ended with the ECO
  stage's figures of run ``r11f`` (setup 32 ps, hold 13 ps, 56,031
  cells, 9,214.8 um2), and sign-off passed 28 checks, the record among
  them (26 of 26), and failed the testbench lock check alone.


Release 1.4
-----------

Release 1.4 is Release 1.3 with functional ECO A, at commit 9e74508,
signed off. ``make signoff`` on a clean checkout of that commit rebuilt
the Release 1.3 layout byte for byte and signed it off (``SIGNOFF PASS``
for ``tka``), then applied the ECO and gave ``SIGNOFF PASS`` for
``tka_eco_a``: 29 checks passed, the frozen check among them with no cell
added, removed, resized or moved, and 13 nets rerouted (10 of the edit,
and pieces of 3 that the router re-laid beside it). The project's checks
passed on both layouts: equivalence of the changed netlist with the
patched RTL, scan shift, unknown outputs after reset, both drop runs,
memory leads, the 850 MHz timing run (+188.2 ps), and the hand-off views
rebuilt from the changed layout with their read-back. The comparison of
the timing models with flat timing passed at FF and failed at SS and TT
in both modes, on the AHB outputs' earliest clock-to-output (model 9.4
ps and 5.2 ps earlier than flat, tolerance 5 ps). The difference lies on
``ahb_hrdata[30]``, which the ECO does not touch, and is the same in the
Release 1.3 views, where the ``irq`` output set the group's earliest
figure; the ECO made ``irq`` 14 ps later. The model is the earlier, the
safe side for hold at a top. The miss is listed in ``tb/pending``, and
``make signoff`` ends with an error after running every other target.
Every DRC window over the edit was checked, by the default draw and the
draws of seeds 14 and 17.
The patched testbench fails every run on the Release 1.3 RTL and on both
Release 1.3 netlists, and passes on the patched RTL and on the changed
netlists. ``tb/`` equals its locked copy.

At commit 9e74508 the RTL, scripts and testbench are those of Release 1.3.
The ECO's RTL and testbench changes are the patches ``eco/eco_a_rtl.patch``
and ``eco/eco_a_tb.patch``, and its edit is ``eco/eco_a.tcl``: a spare AO22
and inverter beside the register slave put ``irq`` into bit 2 of the
``STATUS`` read, and a spare inverter near the AXI pins drives the output
buffer of ``axi_arprot[1]``. The run record *Release 1.4* holds the ECO
stage's lines and list of reconnected pins, the reason for each spare, the
frozen figures, the DRC draws, both patches in full with the patched
testbench's failing runs on Release 1.3, a before-and-after table against
Release 1.3 and the open items. The hand-off views of the changed layout
are in ``build/eco_a/tka/handoff``. Release 1.3 is built by ``make
layout`` from the same checkout, and Release 1.1 by ``git checkout
9251e76`` and ``make signoff`` in an empty ``build/``. Sign-off of either now
fails the testbench lock check, as the paragraph on earlier releases
under Release 1.5 says.

Release 1.3
-----------

Release 1.3 is the 1.0 GHz grade at commit 081c7b2, signed off. ``make
signoff`` on a clean checkout of that commit rebuilt the layout of run
``r13h`` byte for byte and gave ``SIGNOFF PASS`` for the one level,
``tka`` (28 checks passed, record 26 of 26), with ``tb/pending`` empty.
The project's checks in the same run passed: per-layer R and C (worst
2.5%), global-route slack (0 of 200 outside 45 ps, worst 20.7 ps), clock
trees, memory leads, SLVT share (11.79%), equivalence, scan shift,
unknown outputs after reset, and the hand-off read-back with the models
compared with flat timing in both modes. The same layout timed at 1.176
ns gave +188.2 ps of setup. Against Release 1.2, the testbench's
``errors`` run sizes its stream from both clocks (review case G6), short
signal nets stay below M6, the wire table and guard bands were fitted
again, the memories' leads are planned from their paths' slack, and the
own drop run also takes the workload's activity. The run record *Release
1.3* holds the lines, the testbench's diff and its failing input, the
causes and fixes, a before-and-after table against Release 1.2 and the
open items. The commits after 081c7b2 change only a bad case of the
memory-lead check, the clock-pin lookup that two check scripts share
(same output), the router hook's layer-range call (same routed DEF), and
the records.

Releases 1.1 and 1.2 stay buildable from their own commits: ``git
checkout 9251e76`` (Release 1.1, 850 MHz) or ``git checkout b647d13``
(Release 1.2), then ``make signoff`` in an empty ``build/``, rebuild each
with its own constraints, wire table, guard bands and testbench. Since
Release 1.4 their sign-off fails the testbench lock check, as the
paragraph on earlier releases under Release 1.5 says.

Release 1.2
-----------

Release 1.2 is the 1.0 GHz grade at commit b647d13. ``make signoff`` on a
clean checkout of that commit rebuilt the layout of run ``r12g`` byte for
byte and gave ``SIGNOFF OPEN`` for the one level, ``tka``: every check of
the layout, its timing, power and logic passed, and the four checks that
failed (the testbench, its netlist runs, the coverage and the mutants, all
on the ``errors`` run) are listed in ``tb/pending``. It is not signed off.
The project's checks in the same run passed but for the per-layer
correlation (M6 at 5.1%, listed), on which ``make signoff`` ends with exit
2 after running every other target: global-route slack, clock trees, SLVT
share, path classes (no failing endpoint), equivalence, scan shift,
unknown outputs after reset, and the hand-off read-back with the models
compared with flat timing in both modes. The same layout timed at 1.176
ns gave +193.1 ps of setup. The run record *Release 1.2* holds the lines,
the causes and fixes, a before-and-after table against Release 1.1 and
the open items, and *Path classes at 1.000 ns* the classes of the Release
1.1 layout at the new clock. ``make handoff`` now also writes the shift
mode's timing models ``tka_shift_SS.lib``, ``tka_shift_TT.lib`` and
``tka_shift_FF.lib``.

Release 1.1
-----------

Release 1.1 is the design at commit 9251e76. ``make signoff`` on a clean
checkout of that commit rebuilt the layout of run ``r11f`` line for line
and gave ``SIGNOFF PASS`` for the one level, ``tka`` (28 checks passed,
record 26 of 26, the lock check not applicable outside the project's
tree). The project's own checks passed in the same run: per-layer R and C
(worst 2.2%), global-route slack (0 of 200 outside 45 ps, worst 24.4 ps),
clock trees, SLVT share (6.16%), equivalence of the placed and final
netlists, scan shift through 16 chains, known control outputs after reset,
and the hand-off read-back with the comparison of the timing models with
flat timing at SS, TT and FF. The run record *Release 1.1* holds its lines
and a before-and-after table against Release 1.0. This section and that
record were added in the next commit, which changes nothing else.

Against Release 1.0 the layout holds 87 spare-cell clusters (1.98% of the
cell area, every cell within 19.6 um of one), hold is +13.0 ps at FF in
both modes against +5.0 ps, setup at SS is +33.0 ps against +66.4 ps, the
configuration copy is fixed for review case S6, the interface states the
slot-start bound of 10 cycles and the other open points, and the hand-off
check compares the models with flat timing. ``make handoff`` writes the
same views as for Release 1.0 into ``build/tka/handoff``.

Nothing is pending. The open items, with their figures, are listed in the
run record: the memories' typical-only views, two mutants shown
unobservable by invariants rather than proofs, the spread of M5 and M6
capacitance per um between layouts, which the pooled table centres, a
memory clock without its planned lead (44 ps late at SS, timing met), and
the flat comparison in functional mode only.

Release 1.0
-----------

Release 1.0 is the design at commit 1207284. ``make signoff`` on a clean
checkout of that commit rebuilt the closure layout line for line and gave
``SIGNOFF PASS`` for the one level, ``tka`` (28 checks passed, the lock
check not applicable outside the project's tree). The project's own
checks passed in the same run: per-layer R and C (worst 3.9%),
global-route slack (0 of 200 outside 45 ps, worst 27.0 ps), clock trees,
SLVT share, equivalence of the placed and final netlists, scan shift
through 16 chains and known control outputs after reset. The run record
*Release 1.0* holds its lines and a before-and-after table. This section
and that record were added in the next commit, which changes nothing else.

``make handoff`` puts the hand-off views into ``build/tka/handoff``:
``tka.gds``, the abstract ``tka.lef`` with the L outline, the timing models
``tka_SS.lib``, ``tka_TT.lib`` and ``tka_FF.lib``, the routed netlist
``tka.v``, parasitics ``tka_SS.spef``, ``tka_TT.spef`` and ``tka_FF.spef``,
and the constraints ``tka_func.sdc`` and ``tka_shift.sdc``. ``make
check-handoff`` reads each back, and passed in the release run. The
integration notes are in ``doc/integration.rst``.

Nothing is pending. The open items, with their figures, are listed in the
run record: the per-layer check's margin on M2 (1.1%), a placement guard
band that did not cover one earlier layout (+54.4 ps against 30 ps), two
surviving mutants shown unobservable by invariants rather than proofs,
and the SRAMs' typical-only views, on which their paths, power and the
drop are estimates.
