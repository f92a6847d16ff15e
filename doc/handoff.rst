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
     - timing model of the block at each corner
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
functional constraints without their ``set_driving_cell`` lines, because
the model would otherwise count the driving cell into every arc, and the
top adds its own drivers. The clocks are propagated and the port budgets
are taken against the built tree, as in sign-off.

A model carries setup and hold checks on the inputs, clock-to-output arcs
on the outputs and the insertion delay of both clocks. 69 pins have no
timing group: outputs that the logic ties, inputs that it does not read,
and ``scan_en`` and ``test_mode``, which the functional mode holds at 0.
The model writer leaves out exceptions with ``-to`` or ``-through``, so
``rst_n`` has setup and hold checks against ``clk`` in the models, while
the constraints bound only its wire to 1176 ps and check no hold. The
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

The abstract and the models are read in one session of the layout tool,
and each mode's constraints in a session of OpenROAD of their own, the
functional one together with the three parasitics files. Drivers whose
net reaches nothing else (45 of them, such as unused inputs and unused
SRAM read bits) have no wire and no parasitics, and they are not counted
as unannotated. ``make check-handoff-case`` makes a copy of the views with
one of them spoiled by a script of ``tests/cases`` and passes only when
the read-back fails on it with the expected ``FAIL`` line.

Results
-------

The views were built by ``make signoff`` from a clean checkout of commit
1207284, on the layout that the run record *Release 1.0* describes, and
``make check-handoff-case`` then ran on them. Every read-back passed and
every case failed for its intended reason.

.. list-table::
   :header-rows: 1

   * - view
     - read back
   * - ``tka.lef``
     - 1,112 signal pins, ``VDD`` and ``VSS``, outline of six vertices
   * - ``tka_SS.lib``
     - 838 setup, 838 hold and 362 clock-to-output arcs, slowest arc 1347.3 ps
   * - ``tka_TT.lib``
     - same arcs, slowest arc 896.8 ps
   * - ``tka_FF.lib``
     - same arcs, slowest arc 641.5 ps
   * - ``tka.gds``
     - top cell ``tka_top``, 256.5 x 171 um, the same bytes as ``final.gds``
   * - ``tka.v``
     - 55,077 instances, 58,632 nets
   * - ``tka_*.spef``
     - every loaded driver annotated
   * - ``tka_func.sdc``, ``tka_shift.sdc``
     - clocks ``clk`` and ``hclk``, reference pins on one register of each clock

Not run: the views were not placed or timed in a chip-level design, the
models were not compared with flat timing of the block, and the copied GDS
was not run through DRC or LVS again (sign-off checked ``final.gds``).
