Hand-off views
==============

The chip takes ``tka_top`` as a hard block. ``make handoff`` writes its
views from the routed layout (``final.odb``, ``final.def``, ``final.v`` and
``final.gds`` of the design folder) into ``build/tka/handoff``, and
``make check-handoff`` reads each of them back. Nothing in the layout is
rebuilt or changed on the way. The flow scripts are ``flow/handoff_*.tcl``
and the targets are in ``flow/handoff.mk``.

Views
-----

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - file
     - content
     - made by
   * - ``tka.gds``
     - merged layout
     - a copy of ``final.gds``
   * - ``tka.lef``
     - abstract with the L outline, pins and supply straps
     - ``flow/handoff_lef.tcl`` in the layout tool
   * - ``tka_SS.lib``, ``tka_TT.lib``, ``tka_FF.lib``
     - timing model of the block at each corner, functional mode
     - ``flow/handoff_model.tcl`` in the layout tool, one session a corner
   * - ``tka_shift_SS.lib``, ``tka_shift_TT.lib``, ``tka_shift_FF.lib``
     - timing model of the block at each corner, scan shift mode
     - ``flow/handoff_model.tcl`` in the layout tool, one session a corner
   * - ``tka.v``
     - routed netlist without tap and filler cells
     - a copy of ``final.v``
   * - ``tka_SS.spef``, ``tka_TT.spef``, ``tka_FF.spef``
     - parasitics of the routed nets
     - ``scripts/extract.tcl`` in OpenROAD, as sign-off extracts
   * - ``tka_func.sdc``, ``tka_shift.sdc``
     - constraints of the functional and scan shift modes
     - ``flow/handoff_sdc.tcl`` in the layout tool

Abstract
--------

The outline is read from the die area polygon of the database. The layout
tool's own abstract writer gives only the bounding box, so the LEF is
written by a script that queries the database for the outline, the ports
and the supply pins. The macro is of class ``BLOCK`` and 256.5 x 171 um.
The L is drawn as a polygon on the ``OVERLAP`` layer, so that the packet
buffer can be placed in the notch, and as an obstruction on every routing
layer from M1 to the highest layer that holds a pin or a supply wire
(M9). The signal pins are the placed pin shapes on M4 to M7 at the west
and south edges, ``clk`` and ``hclk`` are marked ``USE CLOCK``, and
``VDD`` and ``VSS`` are the core grid's straps on M8 and M9 (12 on M9 and
8 on M8 each). Pin positions are listed in *Integration notes*.

The ASAP7 technology LEF defines no ``OVERLAP`` layer. A top must add one
to its technology (``LAYER OVERLAP TYPE OVERLAP ; END OVERLAP``), as the
read-back does. A reader without it warns and drops the outline, but keeps
the metal obstructions, which follow the L as well.

Timing models
-------------

Each model is written by ``write_timing_model`` in a session that has only
its own corner's libraries and its own corner's parasitics loaded. With
several corners loaded, the fast model would carry the slow corner's
clock-to-output and hide hold misses at the top. The session reads the
constraints of its mode without their ``set_driving_cell`` lines, so
that no arc can count a driving cell, and the top adds its own drivers.
With the tool version of ``tools/README.rst`` the SS model of the Release
1.5 candidate (run ``r16k``) came out the same byte for byte with and
without those lines. The clocks are propagated and the port budgets
are taken against the built tree, as in sign-off.

A model carries setup and hold checks on the inputs, clock-to-output arcs
on the outputs and the insertion delay of both clocks. 69 pins have no
timing group: outputs that the logic ties, inputs that it does not read,
and ``scan_en`` and ``test_mode``, which the functional mode holds at 0.
The model writer leaves out exceptions with ``-to`` or ``-through``, so
``rst_n`` has setup and hold checks against ``clk`` in the models, while
the constraints bound only its wire to 1000 ps and check no hold. The
models are tighter than the constraints there.

The SRAM macros have a typical view only, which every corner loads. Every
arc of the SS and FF models whose path passes a macro is therefore an
estimate, as are the figures that a top times through them. The
constraints give the macros a derate of 10% in place of 5% for that
reason. Arcs whose paths pass only standard cells rest on their corner's
own libraries.

Parasitics and netlist
----------------------

The kit's extraction rules hold one process model, so the three SPEF
files are copies of a single extraction of ``final.def``. Sign-off also
extracts ASAP7 with this one set. Every corner therefore differs only in
the libraries that time it. The netlist is the routed one, with the
power connections left implicit.

Constraints
-----------

The constraints of each mode are read on the routed layout with all three
corners and their parasitics loaded, with propagated clocks, and written
back by ``write_sdc``. The block's own files source the port-budget
procedures of the sign-off install, which pick a reference register near
the mean clock arrival at every corner. The written files hold the result
as plain ``-reference_pin`` options and source nothing. They keep the
driving cell, the output load, the derates and the exceptions of the
block's files.

Read-back
---------

.. list-table::
   :header-rows: 1
   :widths: 18 18 40 24

   * - views
     - reader
     - what must hold
     - bad input (``tests/cases/``)
   * - every view
     - file system
     - present and not empty
     -
   * - ``tka.lef``
     - layout tool
     - read without a warning, size of the die, outline on ``OVERLAP`` not
       a plain rectangle, obstructions on ``OVERLAP`` and M1 to M9 cover
       exactly the L of the floorplan, signal pins on M1 to M7 touching
       the west or south edge and no other, ``VDD`` and ``VSS`` on M8 and
       M9 only and inside the L
     - ``handoff_box_outline.tcl``, ``handoff_pin_on_notch.tcl``
   * - ``tka_*.lib``
     - layout tool
     - read without an error or an unexpected warning, cell ``tka_top`` with the abstract's signal
       pins, the abstract's clock pins as clocks, setup, hold and
       clock-to-output arcs present, slowest arc falling from SS to TT to FF
     - ``handoff_truncated.tcl``
   * - ``tka.gds``
     - KLayout
     - read, one top cell named as the abstract's macro and of its size
     - ``handoff_truncated.tcl``
   * - ``tka.v``, ``tka_*.spef``
     - OpenROAD's timer
     - netlist linked, every driver with a load annotated by each file
     - ``handoff_unannotated.tcl``
   * - ``tka_func.sdc``, ``tka_shift.sdc``
     - OpenROAD's timer
     - no ``source`` command, read on the netlist with the kit's libraries
       without a warning, at least one clock
     - ``handoff_sourced.sdc``
   * - ``tka_*.lib`` against ``tka.v`` and ``tka_*.spef``
     - OpenSTA
     - every port's figures of the model within the tolerance of flat
       timing in each mode, or a listed miss with its cause (section
       *Models against flat timing*)
     - ``handoff_short_checks.tcl``, three times

The abstract and the models are read in one session of the layout tool,
and each mode's constraints in a session of OpenROAD of their own, the
functional one together with the three parasitics files. Drivers whose
net reaches nothing else (45 of them, such as unused inputs and unused
SRAM read bits) have no wire and no parasitics, and they are not counted
as unannotated. ``make check-handoff-case`` makes a copy of the views with
one of them spoiled by a script of ``tests/cases`` and passes only when
the read-back fails on it with the expected line.

Models against flat timing
--------------------------

A chip times the block through its models, so each model is compared
with flat timing of the routed netlist in the same surroundings. The
comparison is part of ``make check-handoff`` and is made by
``scripts/check_handoff_flat.tcl`` in OpenSTA, corner by corner. A
generated top, ``handoff_top``, has the block's ports and holds the block
once, as ``u_block``, with every port wired straight through. Each corner
is timed in two sessions with the corner's cell libraries and the
memories' typical view. In the first the block is the routed netlist
``tka.v`` with the corner's SPEF. In the second it is the corner's model.

Both sessions read the same top constraints, which the first session
lifts from the mode's hand-off constraints (``tka_func.sdc`` or
``tka_shift.sdc``). Each mode is compared at SS, TT and FF. The clocks, uncertainties, propagated clocks,
driving cells, loads, case values and derates keep their values and the
block's port names. A reference pin becomes its clock latency in the
netlist, the late one for a maximum delay and the early one for a minimum
delay. This matches the timer's own use of a reference pin, which credits
the reconvergence of the pin's clock path. When the comparison was
written, the lifted constraints were checked once against the block timed
alone on ``tka_func.sdc`` at SS, and every group figure agreed within
0.1 ps. The exceptions that name objects inside the block (the wire bound
and hold waiver on ``rst_n`` and the bounds of the clock crossings) go to
a file of their own that only the netlist session reads, because the
model has no such objects and its writer leaves them out.

``read_spef -path`` is not used for the netlist. It keeps only the part of
each port net that lies inside the block, so the clock roots and every
port wire would be timed without their RC (a register's clock arrival
was 20.9 ps early at SS, for example). The session therefore renames the
SPEF's nets under ``u_block`` and gives each port net the port's name,
which is the net of the top. It then requires an annotation of every
driver that has a load.

In the scan shift mode ``scan_en`` is held at 1, and with it the SE pin
of every integrated clock gate. OpenSTA takes a gate held open in this
way for a constant and stops its clock (``report_disabled_edges`` gives
``CLK GCLK constant SE=1``), so that the registers behind the 668 gates
of this layout would have no clock in the netlist session. The layout
tool's timer, which writes the model, passes the clock. The netlist
session therefore sets SE of each such gate to 0 with its enable left
free, which times the same clock arc, and it fails if a gate still stops
its clock. Before this measure the shift comparison missed by up to
519 ps, always with the model the more pessimistic. A chip that times
the netlist view in shift with OpenSTA needs the same measure.

Every port is compared, and the ports are reported by the interface
groups of ``blocks/tka/setup.tcl``, the groups that the constraints give
budgets. The clock ports are left out. An input that reaches no endpoint
(an input that the logic does not read, or one that case analysis holds
constant) has no figure in either view.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - group
     - ports
   * - west
     - ``cand_*``, ``bnd_*``
   * - query and results
     - ``qry_*``, ``res_*``
   * - AXI
     - ``axi_*``
   * - AHB
     - ``ahb_*``, ``hresetn``, ``irq``
   * - test
     - ``scan_in``, ``scan_out`` (``scan_en`` and ``test_mode`` are held at 0)
   * - reset
     - ``rst_n``

Each input has up to four figures, the worst setup and hold slack of the
paths that start at it, for a rising and for a falling edge at the port.
Each output has up to four, the latest and the earliest arrival at it
from the clock edge at the top's clock port, rising and falling, with the
paths from inputs cut. The input figures are the timer's slacks at the
port pins. The timer also gives a slack to the pin of an input that
reaches no endpoint, so such inputs are skipped, and the check stops
unless the worst pin slack of each group equals the worst slack of the
group's paths.

The netlist session writes the figures to ``flat_MODE_CORNER.tsv`` in
``build/tka/handoff_work/flat``, and the model session writes the
comparison of every figure to ``compare_MODE_CORNER.tsv`` beside it.
The log has one line a group, with the ports and figures compared, the
figure nearest its tolerance and the count outside, and one line for
each figure outside the tolerance or listed::

  check_handoff_flat: func SS ahb: 81 of 88 ports, 324 figures, worst ahb_hrdata[12] clock-to-output early fall -18.9 ps of 5.0, 22 outside
  check_handoff_flat: func SS ahb ahb_hrdata[30] clock-to-output early fall: model 415.5, flat 424.9, difference -9.4, tolerance 5.0 ps, outside

Until Release 1.3 the check compared one figure a group, its worst, so a
port that was wrong but not the group's worst went unseen.

Tolerance
~~~~~~~~~

A figure of the model must lie within 5 ps of the flat figure. Setup
figures (setup slack and late clock-to-output) are allowed another 1% of
the period of the fastest clock of the port's group, so 15.0 ps on
``clk`` and 45 ps on ``hclk``.

The two views differ in three ways that a group figure can see. The model
interpolates its tables, whose points lie 40 ps apart in transition and
up to 35 fF apart in load around the top's conditions (the
``BUFx4_ASAP7_75t_R`` drive, about 16 ps of transition at the clock pins,
and the 10 fF load). The model lumps each port's wire into its pin
capacitance and its arcs, where the netlist session sees the wire's
resistance and its effect on the driving cell. Each arc is the envelope
of all the paths between a port and a clock edge, so a port can be more
pessimistic in the model than its worst path. On the Release 1.1 layout
the groups of ``clk`` differ by -0.8 to +0.7 ps at every corner. The AHB
group is more pessimistic in the model, by up to 16.0 ps in its late
clock-to-output and 9.5 ps in its output setup at SS, and less at TT and
FF, within the 45 ps of ``hclk``. That fits the envelope, but these paths
were not traced further. On the closure layout of Release 1.0 the groups
of ``clk`` differed by -2.5 to +2.5 ps, and the AHB group and the test
inputs' setup by up to 6.5 ps. Errors that grow with the delay inside the
block (table error and derated wire delay) are larger for setup figures,
whose paths are longer, and 1% of the period covers them.

The tolerance is enough for a chip team that times the block through the
models with the block's uncertainties. The 5 ps bound is below the 8 ps
hold uncertainty of both clocks, so a model that is optimistic within it
cannot hide a hold miss of more than the uncertainty already covers. The
whole setup tolerance stays below half of the setup uncertainty, 15.0 of
35 ps on ``clk`` and 45 of 120 ps on ``hclk``.

The scan shift mode keeps the functional tolerance of each group, taken
from the functional clock periods and not from the 10 ns shift clocks.
The errors above come from the cells and wires between a port and its
registers, which the two modes share, and they do not grow with the
period. One percent of the shift period would allow 105 ps, three times
the 35 ps setup uncertainty of shift, and would pass a model that is wrong
by more than that margin. The hold bound stays at 5 ps, below the 8 ps
hold uncertainty of shift. On ``hclk`` the 45 ps exceeds the 35 ps setup
uncertainty of shift, which is accepted because the AHB ports keep more
than 5.9 ns of setup slack in shift.

Misses with a known cause
~~~~~~~~~~~~~~~~~~~~~~~~~

The netlist session times the ports twice, with the top constraints
alone and then with the exceptions inside the block. A slack figure that
misses the tolerance, or that only one view has, is listed with its cause
when the first of the two agrees with the model, because then the
exception makes the difference. Every other miss fails the check,
including any miss of a clock-to-output figure.

On this layout the one listed miss is the setup of ``rst_n``. The flat
figure comes from the bound of 1000 ps on its wire to the reset
synchronizer, which the constraints set with ``set_max_delay
-ignore_clock_latency``. The model leaves the bound out, and because the
constraints give ``rst_n`` no input delay, the model times nothing from it
at the top. Its hold waiver leaves no hold figure in either view.

The memories have a typical view only, which both sessions read at every
corner, so the view cannot make the two differ. None of the worst paths
of the groups' slack figures passes a memory at SS or FF (looked up once
on this layout with the timer's path reports), so these figures rest on
each corner's own cell libraries.

Inputs that share a net
~~~~~~~~~~~~~~~~~~~~~~~

The layout tool's timer, which writes the models, takes the inputs of a
gate that share one net as switching together by default. OpenSTA, the
flat session and sign-off take them one at a time. Two inputs that
switch together pass an edge faster, so every early arc and hold check
whose path passes such a gate is earlier in the model than flat. Late
arcs through such gates move as well, but on the Release 1.3 layout by
no more than 14.7 ps (``ahb_hreadyout`` at SS), within the 45 ps of
``hclk``.

The early clock-to-output of ``ahb_hrdata[30]`` shows it. On the
Release 1.3 layout the flat session's earliest path starts at
``u_status_xfer.src_rdata[30]`` and passes B1 of the AO32
``_048833_``. The layout tool's earliest path starts at
``u_regs.vec_base_lo[30]`` and passes A2 of the same AO32, whose A2 and
A3 share a net, and that stage takes 45.6 ps against 57.6 ps through B1
at SS. With the shared inputs timed one at a time, the layout tool finds
the path through B1 and 424.8 ps, as the flat session does (424.9 ps).
The output load (10 fF and the pin), the clock pin's transition (50 ps)
and the table's range (0 to 303 ps and 0.9 to 92 fF) are the same in
both views, and the early table of the port is 11.5 ps lower at every
point than the one written with the inputs timed apart. The same cause
puts the early clock-to-output of 21 AHB read data outputs 8.3 to
18.9 ps early and 93 hold figures of 89 west inputs 6.6 to 17.3 ps low
at SS.

The models are therefore written with inputs that share a net timed one
at a time, as sign-off times them, by a setting of the layout tool in
``tools/handoff_model.tcl``. Written with it, the Release 1.3
models agreed with flat timing within the tolerance at every port but
one, and no late figure differed by more than 4.2 ps.

.. list-table::
   :header-rows: 1

   * - mode
     - corner
     - inputs timed together: figures outside
     - ``ahb_hrdata[30]`` early fall, model less flat (ps)
     - inputs timed apart: figures outside, worst
     - ``ahb_hrdata[30]`` (ps)
   * - functional
     - SS
     - 116 of 4,073
     - -9.4
     - none, -3.2 (``axi_rdata[12]`` hold)
     - +1.6
   * -
     - TT
     - 113
     - -5.2
     - none, -3.8 (``qry_slot[4]`` hold)
     - +1.7
   * -
     - FF
     - 105
     - -2.6
     - none, -3.6 (``qry_slot[4]`` hold)
     - +2.1
   * - scan shift
     - SS
     - 23 of 4,068
     - -9.4
     - 1, +5.8 (``res_valid`` early fall)
     - +1.6
   * -
     - TT
     - 20
     - -5.2
     - none, +4.7 (``res_valid`` early fall)
     - +1.7
   * -
     - FF
     - 12
     - -2.6
     - none, +4.1 (``res_valid`` early fall)
     - +2.1

In scan shift the early fall of ``res_valid`` is later in the model than
flat by 5.8 ps at SS. Its last gate before the output buffer is a NOR2
whose other input comes from the reset bypass and is held at 0 in shift
through ``test_mode``. The layout tool takes the output's transition from the
live input alone (45.0 ps), while OpenSTA keeps the faster transition of
the held input's arc (30.7 ps), and the output buffer is 3.4 ps faster
in OpenSTA. The model is the optimistic one here, on the side that
hides a hold miss at the top, so the miss stands in ``tb/pending`` as
``handoff_flat_res_valid``. Its cause in the timers is known, but it has
no fix yet.

Port buffers far from their pins
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A model lumps the wire between a port and the first cell behind it into
the pin's capacitance. Where that wire is long, the top's driver sees a
plain load in the model and an RC net in flat timing, and the model's
tables then add the whole wire for the faster ramp. On the Release 1.5
candidate (run ``r16k``) the placer had drawn the single buffers of
``ahb_hwdata[2]``, ``[8]`` and ``[12]`` about 80 um from their pins
towards their six loads each in the register slave's write path. The
port net of ``ahb_hwdata[2]`` carried 1.49 kohm and 14.3 fF of wire
(model pin 14.85 fF), and at SS its arrival at the buffer was 3.1 ps
later in the model and the buffer 2.8 ps slower, so the model's input
hold slack lay 5.6 ps (rise) and 6.1 ps (fall) above flat timing. The
model is the optimistic one, on the side that hides a hold miss at the
top. The other two ports read +3.0 to +4.6 ps, and every port whose pin
carries 6.7 fF or less lies within +0.9 ps. The model-writing session
times the same path as OpenSTA within 0.1 ps at every input transition
tried, and joint inputs, case analysis and the driving cell play no part.

The cure is in the layout: a port's single buffer belongs at its pin.
A trial layout that took each such buffer back to its pin at placement
when it lay more than 20 um away (run ``r17c``, four buffers) passed
the comparison at SS, TT and FF in the functional mode. That layout
missed the area target and the memories' lead check for reasons of its
own (run record *Release 1.5*), and the release layout (run ``r17b``)
does not have the change. Its buffers of ``ahb_hwdata[2]``, ``[9]`` and
``[10]`` also lie about 80 um from their pins, and the comparison passes
on it in both modes at every corner, with the input hold of
``ahb_hwdata[10]`` at +4.7 ps at SS and +5.0 ps at TT in scan shift:
inside the tolerance, on its edge and on the optimistic side.

Results
-------

The figures below come from a run on a 1.000 ns layout before the
release (run ``r12a``), with ``make handoff check-handoff
check-handoff-case``. On the Release 1.2 layout (run ``r12g``) the release
run's ``make check-handoff`` passed every corner of both modes with all
30 figures within the tolerance, the AHB group included, and only the
reset input setup listed in ``func`` (run record *Release 1.2*). On the
Release 1.3 layout (run ``r13h``) the release run's ``make
check-handoff`` passed in the same way, every corner of both modes with
all 30 figures within the tolerance and only the reset input setup listed
in ``func`` (run record *Release 1.3*). On the Release 1.5 layout (run
``r17b``) ``make check-handoff`` compared every port and passed at every
corner of both modes, 4,072 figures in ``func`` and 4,068 in shift
within the tolerance, with only the setup of ``rst_n`` listed in
``func`` (run record *Release 1.5*). The table was not renewed with
these runs' figures.

.. list-table::
   :header-rows: 1

   * - view
     - read back
   * - ``tka.lef``
     - 1,112 signal pins, ``VDD`` and ``VSS``, outline of six vertices
   * - ``tka_SS.lib``, ``tka_shift_SS.lib``
     - 838 and 836 setup and hold arcs, 362 clock-to-output arcs, slowest arc 1374.5 ps
   * - ``tka_TT.lib``, ``tka_shift_TT.lib``
     - same arcs, slowest arc 917.1 ps
   * - ``tka_FF.lib``, ``tka_shift_FF.lib``
     - same arcs, slowest arc 660.8 ps
   * - ``tka.gds``
     - top cell ``tka_top``, 256.5 x 171 um
   * - ``tka.v``
     - 59,183 instances, 61,606 nets
   * - ``tka_*.spef``
     - every loaded driver annotated

The read-back of the abstract, the six models and the GDS passed. Every
case of ``make check-handoff-case`` failed for its intended reason.

The comparison with flat timing did not pass. In both modes and at every
corner 28 of the 30 group figures lie within the tolerance, and the
setup of ``rst_n`` in the functional mode is listed with its cause. The
remaining two figures, the AHB group's early clock-to-output and its
output hold, are outside the 5 ps tolerance, with the model the more
pessimistic.

.. list-table::
   :header-rows: 1

   * - mode
     - corner
     - largest difference within the tolerance (ps)
     - AHB early clock-to-output, model less flat (ps)
   * - functional
     - SS
     - -5.5 (AHB input setup, tolerance 45)
     - -14.3 (flat 403.7)
   * -
     - TT
     - -3.9 (AHB input setup)
     - -8.8 (flat 283.3)
   * -
     - FF
     - -2.9 (AHB input setup)
     - -5.6 (flat 213.8)
   * - scan shift
     - SS
     - +3.1 (query input setup, tolerance 15)
     - -14.3 (flat 403.7)
   * -
     - TT
     - +2.3 (query input setup)
     - -8.8 (flat 283.3)
   * -
     - FF
     - +1.9 (query input setup)
     - -5.6 (flat 213.8)

The AHB miss is the same path in both timers, from ``u_regs.vec_base_lo[29]``
through one ``AO32x1_ASAP7_75t_R`` to ``ahb_hrdata[29]``. Every cell of
it agrees within 0.6 ps except the AO32, whose A2 and A3 inputs share
one net. The layout tool's timer gives it 38.6 ps and OpenSTA 55.5 ps at
SS. The miss was not listed. It fits the timing of shared inputs that
was found later on the Release 1.3 layout (section *Inputs that share a
net*). It makes the model up to 14.3 ps early for hold, which is safe
for the chip. On the Release 1.1 layout this group agreed within 0.2 ps.

The case script ``handoff_short_checks.tcl`` shortens the checks or arcs
of one timing type on the pins that match its patterns, and can take the
early or the late arcs alone. One case shortens every setup check of the
west inputs in a copy of ``tka_SS.lib`` by 40 ps, one every hold check
of the scan inputs in a copy of ``tka_shift_FF.lib`` by 20 ps, and one
makes the early clock-to-output of ``bnd_data[6]`` alone 6 ps longer in
a copy of ``tka_FF.lib``. Each case is judged by a line of its own
ports, so that another miss cannot make it pass. Lines of a run on the
Release 1.3 layout, with the per-port comparison::

  check_handoff_flat: func SS west cand_data[0] input setup rise: model 299.5, flat 257.2, difference +42.4, tolerance 15.0 ps, outside
  check_handoff_flat: shift FF test scan_in[9] input hold fall: model 36.1, flat 19.6, difference +16.5, tolerance 5.0 ps, outside
  check_handoff_flat: func FF west bnd_data[6] clock-to-output early fall: model 276.1, flat 267.6, difference +8.5, tolerance 5.0 ps, outside

A netlist session took about 55 s and a model session about 10 s, on 4
threads.

Not run: the views were not placed or timed in a chip-level design, the
copied GDS was not run through DRC or LVS again (sign-off checked
``final.gds``), and the shift timing of sign-off was not compared with
these figures.
