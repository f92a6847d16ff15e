Spare-cell ECO trial
====================

The metal-only ECO of the document *Flow* (section *Metal-only ECO*) was
tried once, on a copy of the routed layout of commit 7e4434c, the first
layout with spare cells. The edit is a trial and is not released. The
block's ECO file holds no edit. The Release 1.1 layout came later, after
the configuration-copy fix and the refitted wire table, and its spare
clusters and net numbers differ. The edit file therefore looks up the
register's data net rather than naming ``_013510_``, which is another
net in the release netlist. On a copy of the release layout the ECO and
finish stages were run once with this file, and connected the same three
pins (to ``_013514_``, the register's data net there). The trial's
sign-off run was not repeated on the release layout.

Edit
----

The spare buffer ``spare_b000_2`` of cluster ``spare_b000`` (south leg,
at 14.5 um, 12.7 um) was put into the data input of
``u_dot.op_query[7][1]``, bit 1 of lane 7's query operand. The register
stands 0.9 um from the buffer and takes its bit straight from the read
data of the query-vector store (``u_qvec.u_mem0`` pin ``rd_out[57]``) on
net ``_013510_``, which has no other load. On the routed layout's
extraction the path had 858.3 ps of setup slack at SS and 149.3 ps of
hold slack at FF, so a buffer and a short wire can move neither check near
zero, and the paths that bound the block lie elsewhere. It was chosen from
the 565 inputs within 3 um of a spare buffer whose net has a single load,
over 300 ps of setup slack and over 60 ps of hold slack. The edit is
``tests/cases/spare_eco_trial.tcl``: three ``eco_connect`` commands, which
take the buffer's input off its tie net ``spare_b000_low0``, join it to
``_013510_``, and drive the register from the buffer through a new net
``eco_op_query_7_1``.

The trial was built and judged with ``make spare-eco-trial`` at commit
9324f0a, four threads. The copy's build folder held a routed layout older
than the checkout's scripts, so make was given ``-o`` for
``build/tka/route.odb``, ``route.spef`` and ``final.odb``, and the early
stages were not rebuilt. The first whole sign-off run, with ``--record``,
judged a trial built the same way from the same files before they were
committed (7e4434c with the working tree), whose final DEF is the same byte
for byte, and wrote the trial's rows in ``runs/signoff.csv``.

ECO stage
---------

::

   eco: routed layout setup_ps 34.8 hold_ps 11.0 slew 0 capacitance 0 fanout 0
   eco: metal-only edit on 3 nets, extracted by the layout tool, setup_ps 27.7 hold_ps 11.5 slew 0 capacitance 0 fanout 0
   eco: 0 cells added, removed or resized
   eco: 3 pins connected anew

``reports/eco_changes.txt``::

   connected spare_b000_2/A from spare_b000_low0 to _013510_
   connected spare_b000_2/Y from open to eco_op_query_7_1
   connected u_dot.op_query\[7\]\[1\]$_DFFE_PP_/D from _013510_ to eco_op_query_7_1

The router left no marker on the three nets. The stage's figures after the
edit are on the layout tool's extraction, the ones before it on
sign-off's, so the 7.1 ps of setup between them is the gap between the two
extractions and not the edit's. The sign-off command timed the worst paths
as before (table below).

Sign-off
--------

::

   PASS  frozen       12 of 12 items passed, 145 s
   PASS  equiv        6 of 6 items passed, 148 s
   PASS  lvs          7 of 7 items passed, 206 s
   PASS  slack        42 of 42 items passed, 501 s
   PASS  routing      6 of 6 items passed, 866 s
   PASS  drc          3 of 3 items passed, 1961 s
   PASS  record       26 of 26 items passed, 0 s
   SIGNOFF PASS tka_spare_trial: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults

The frozen check kept ``ports``, ``logic``, ``clock_tree``,
``placement``, ``base_layers``, ``pins``, ``pin_order`` and ``outline``,
and the layers V7, M8, V8 and M9, against the released ``final.def``.

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - Released layout
     - Trial
   * - ``cells_added``, ``cells_removed``, ``cells_resized``, ``cells_moved``
     -
     - 0, 0, 0, 0
   * - ``nets_rerouted``
     -
     - 3
   * - setup, worst, SS, ``func``
     - +34.8 ps
     - +34.8 ps
   * - hold, worst, FF, ``func``
     - +11.0 ps
     - +11.0 ps
   * - setup at ``u_dot.op_query[7][1]``, SS
     - +858.3 ps
     - +832.3 ps
   * - hold at ``u_dot.op_query[7][1]``, FF
     - +149.3 ps
     - +175.7 ps
   * - wire length
     - 530,975 um
     - 530,978 um
   * - cells, cell area
     - 56,735, 9,208.7 um2
     - 56,735, 9,208.7 um2

The released worst slacks are those of the ECO stage on sign-off's
extraction of the routed layout, and the trial's are the sign-off
command's. Wire lengths are the router's totals. The two endpoint rows were timed in a session of the layout
tool, before on sign-off's extraction of the routed layout and after on
the sign-off command's extraction of the trial. The buffer takes 28.4 ps
at SS and 16.2 ps at FF.

Run time
--------

The ECO stage took 12 s (detailed routing 1.0 s, extraction 1.7 s), finish
and GDS 7 s. The sign-off run took 34 minutes 10 seconds, and the first,
with ``--record``, 35 minutes 6 seconds.

No edit and bad edit
--------------------

The ECO and finish stages with the block's own ECO file, run on another
copy of the routed layout, wrote ``final.def``, ``final.v``, the scan
chain list and the spare-cell map byte for byte as in the released copy.
``make check-eco-case`` runs the trial edit with a threshold swap of the
register added (``tests/cases/spare_eco_resized.tcl``), and the stage
stops as it must::

   eco.tcl: the metal-only edit changed 1 cells

Not checked
-----------

The lock check, which compares the testbench with its locked copy, was
not applicable in this run, and the kit has no antenna rules. The DRC deck ran on 94 of
the die's 468 windows, and none of them held the edit. A second draw
(``--only drc --seed 2``, 11 minutes) took four windows over the edited
nets, one of them (9.3 to 20.3 um by 8.9 to 19.6 um) over the buffer, its
tie cell and the register, and passed (``PASS  drc  3 of 3 items
passed``). The other windows of the edited nets were not checked by the
deck. The project's own
checks (correlation, scan shift, four-state simulation, equivalence in
the project's own job, hand-off views) were not run on the trial layout.

Release 1.5
-----------

From Release 1.5 the flow has a recovery stage between routing and the
ECO stage, and the ECO stage repairs the recovered layout. ``make
spare-eco-trial`` at first copied the recovered layout into the trial's
folder, so the trial lacked the ECO stage's 78 repair changes and its
decap cells, and on the layout of run ``r17b`` its sign-off failed the
frozen check on placement (6 changes) and base layers (371). The target
now puts the released ECO stage's database, DEF and extraction in place
of the trial's recovered layout, and the ECO stage of the copy only makes
the edit. The same three pins were connected (to ``_013537_``, the
register's data net in that netlist)::

   eco: routed layout setup_ps 2.2 hold_ps 10.6 slew 0 capacitance 0 fanout 0
   eco: metal-only edit on 3 nets, extracted again, setup_ps 2.2 hold_ps 10.6 slew 0 capacitance 0 fanout 0
   eco: 0 cells added, removed or resized
   eco: 3 pins connected anew

A whole sign-off run with ``--record`` then gave::

   PASS  frozen       12 of 12 items passed, 180 s
   PASS  equiv        6 of 6 items passed, 192 s
   PASS  slack        42 of 42 items passed, 196 s
   PASS  lvs          7 of 7 items passed, 314 s
   PASS  routing      6 of 6 items passed, 468 s
   PASS  drc          3 of 3 items passed, 1328 s
   SIGNOFF PASS tka_spare_trial: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The trial's rows in ``runs/signoff.csv`` had held the figures of the
Release 1.1 trial (1.176 ns, 9,208.7 um2) and now hold these: setup
+3.0 ps, hold +10.5 ps, cell area 9,018.1 um2, wire 552,059 um against
552,005 um on the released layout. The lock check, which compares the
testbench with its locked copy, passed in this run. The DRC windows over
the edit were not looked up, and the project's own checks were not run
on the trial layout.

In the release run of Release 1.5 (``make -j3 signoff`` on a clean
checkout of commit ec2cb0d) the target connected the same three pins
with the same ``eco:`` lines, and the trial's sign-off compared its
record and passed::

   PASS  frozen       12 of 12 items passed, 167 s
   PASS  record       26 of 26 items passed, 0 s
   SIGNOFF PASS tka_spare_trial: 30 passed; not applicable: antenna, rebuilt, levels, faults
