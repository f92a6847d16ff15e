Flow
====

The flow is a small Tcl library driven by make. The stage scripts in
``flow/`` take a block from the kit set-up through synthesis, floorplan,
placement, clock tree, routing and a repair on extracted wires to GDS, and
name no block. Each block keeps its own files in ``blocks/NAME/``, and
``make BLOCK=NAME`` selects it (``tka`` by default). The commands of the
synthesis, layout and simulation tools are kept in ``tools/``, and
``tools/README.rst`` tells which tool runs each step.

Stages
------

Each stage reads the database of the stage before it and writes its own
into ``build/NAME/``, so a change reruns only the stages after it. Every
stage sources ``flow/setup.tcl``, which reads the kit set-up, the block's
setup file, the LEFs and the libraries of the corners that the stage
names, and ``flow/wire_rc.tcl``, which reads the block's per-layer wire
values.

.. list-table::
   :header-rows: 1
   :widths: 16 24 60

   * - make target
     - script
     - work
   * - ``kit``
     - ``flow/kit_setup.tcl``
     - libraries, cell lists and tracks from the installed kit
   * - ``synth``
     - ``tools/synth.tcl``
     - netlist, clock gates, endpoint slack list
   * - ``floorplan``
     - ``flow/floorplan.tcl``
     - the L-shaped die and core, tracks, then the block's floorplan file
   * - ``scan``
     - ``flow/scan_replace.tcl``
     - scan flip-flops in place of the plain ones, clock gates opened by
       the scan enable
   * - ``global-place``
     - ``flow/global_place.tcl``
     - checks that every endpoint is timed and every supply pin connected,
       timing-driven global placement, port buffers
   * - ``stitch``
     - ``flow/scan_stitch.tcl``
     - scan chains by location, per the block's chain plan
   * - ``place``
     - ``flow/place.tcl``
     - spare-cell clusters, detailed placement, setup repair with the
       placement guard band
   * - ``cts``
     - ``flow/cts.tcl``
     - clock trees per the block's clock file, the memories' and the
       input-capture banks' clock leads, scan chains reordered by clock
       leaf, setup repair at SS with the clock-tree guard band and hold
       repair at FF with the block's hold margin
   * - ``groute``
     - ``flow/groute.tcl``
     - signal nets with a pin span under the block's limit kept on M2 to
       M5, global routes, repair on their estimates from the kit's
       extraction rules with the global-route guard band and the hold
       margin
   * - ``route``
     - ``flow/route.tcl``
     - decap cells, detailed routing on the guides' layers, a check that no
       cell changed since global routing
   * - ``recover``
     - ``flow/recover.tcl``
     - two passes on the routed layout, each timed on its sign-off
       extraction: SLVT cells with setup to spare taken to LVT, cells with
       setup to spare and few loads, hold buffers among them and drivers
       of memory inputs left out, taken to their smallest size, and hold
       buffers removed where the path keeps the recovery hold margin
   * - ``eco``
     - ``flow/eco.tcl``
     - timing at SS and FF on the routed layout's extraction, repair of
       any setup, hold, slew, capacitance or fanout miss, incremental
       routing of what changed, and a list of the changes
   * - ``finish``
     - ``flow/finish.tcl``
     - fill, final DEF, database and netlist, scan chain trace, spare-cell
       map
   * - ``gds``, ``picture``
     - ``scripts/gds_merge.py``, ``scripts/layout_picture.tcl``
     - merged GDS and the layout picture
   * - ``handoff``
     - ``flow/handoff_*.tcl``
     - the views for chip integration (see the document *Hand-off views*)

The ECO stage runs on every layout. It reads the routed layout's
extraction, made by ``scripts/extract.tcl`` as sign-off makes it, and
writes ``eco.odb`` and ``reports/eco_changes.txt``. When nothing misses,
the list says so and the database is the routed one. Functional or
metal-only edits of a frozen design go into the block's ECO file, which
the stage sources once it has timed the routed layout and ahead of the
repair.

Clock leads
-----------

The clock-tree stage builds the trees with the memories off the clock
nets and then hangs each memory on a clock buffer of its own, fed from a
tap of the tree that the clock reaches ahead of the registers' mean by
the lead that the block's clock file asks (``make memory-leads`` checks
each memory's lead against its paths in and out).

The clock gates above the banks that the clock file names by their
registers are led the same way: each gate takes a clock buffer of its own
beside it, fed from a tap ahead of the gate's own clock, so the whole
gated bank is clocked early while the gate keeps its enable. The block
names the banks that capture wide input ports, whose hold paths from the
ports took most of the hold buffers, since every input budget counts its
minimum delay of 0 ps from the registers' mean and these banks were
clocked 22 to 33 ps after it at FF (run r15f). Each gate's lead is the
one asked, or less where the bank's own paths bound it on the stage's
estimates: the hold slack at FF of every path that the bank launches,
less the hold margin, with shift hops left out; the setup slack at SS
into the bank and into the gate's enable, less the guard band, over the
growth of a lead from FF to SS. A bank with a register that reaches an
output port keeps its clock, since its early clock-to-output would fall
by the whole lead. A bank named with memories leads only together with
them: it takes one lead for all its gates, bound also by the hold slack
into those memories from outside the bank, and the memories' buffers move
to a tap that much earlier, and no led gate takes a tap that feeds a
memory's clock buffer. ``make port-leads`` lists each gate above
input-capture registers on the final layout with its arrival against the
mean and the slacks that bound it, at FF and SS.

The block's list of led banks is empty. The lead was tried on the banks
that capture the candidate beats and the query words and was not kept,
since no variant lowered the hold buffers, the standard-cell area and the
standard-cell power together against the same placement without it (run
record *Release 1.5*).

The scan chains are then put in order of clock leaf over their own
flip-flops (``flow/scan_reorder.tcl``), so that neighbours share a leaf:
the led leaves first, so that no chain ends at ``scan_out`` on an early
clock, then the others along the chain's walk, the latest clock first in
each run of a few leaves, so that most hops between leaves launch late and
capture early. Each chain keeps its flip-flops, and the ``hclk`` chain its
order.

Spare cells
-----------

The place stage puts clusters of spare cells into the rows for
metal-only fixes (``flow/spare_cells.tcl``), after global placement and
ahead of legalization. The core is divided into squares of 22 um. Each
square that holds a cell of the global placement gets a cluster at the
cell nearest the centre of its cells, so the cluster lands in a row among
them and never in a keep-out, and every cell has a cluster within 20 um.
A square with only a few cells still gets one, because repair can add
buffers there later. A square that holds 200 or more cells of the registers, the bound
broadcaster, the ingress filter or the re-rank control gets a second
cluster at the centre of those cells. The threshold and the cluster's
contents are set from the cell count of the layout being released, so
that the spares take about 1.6% to 1.9% of the other cells by count and
by area, inside the bars of 1% and 2%; ``make cell-area`` checks both
shares on the final layout.

A cluster is 13 cells and three tie cells, all RVT:

.. list-table::
   :header-rows: 1
   :widths: 30 10 60

   * - cell
     - count
     - use
   * - ``INVx2``
     - 2
     - inversion, or a multiplexer with ``AO22x1``
   * - ``BUFx2``
     - 1
     - a buffer or a delay
   * - ``NAND2x1``, ``NOR2x1``
     - 1 each
     - gating and small decodes
   * - ``AOI21x1``, ``OAI21x1``, ``AOI22x1``, ``OAI22x1``
     - 1 each
     - and-or and or-and terms
   * - ``XOR2x1``
     - 1
     - polarity and compare fixes
   * - ``AO22x1``
     - 1
     - a two-input multiplexer with a spare inverter, since the library
       has no multiplexer cell
   * - ``SDFHx1``
     - 2
     - a register bit, outside the scan chains
   * - ``TIELOx1``
     - 3
     - hold the inputs low, 12 pins at most each

Every input is tied low and every output is left open. The flip-flops'
clock pins are joined to the ``clk`` root before the clock tree is built,
so the tree builder takes them as sinks and a spare register has a
balanced clock. Every spare cell and tie net except the flip-flops is
marked don't-touch, so no repair resizes, moves into a net or removes
them. The flip-flops are left free, because the tree builder does not
connect a don't-touch instance. Their tied inputs leave them without a
timing path, so repair never touches them either. Names start with
``spare_b`` for a cluster of the grid and ``spare_c`` for one beside the
control logic.

The finish stage writes ``reports/spare_map.txt``: the clusters, the
spare cells by type and leg of the L, the place of each cluster, and the
distance from every other cell to its nearest cluster. The layout picture
shows the spare cells highlighted.

Layout measurements
-------------------

These targets measure the final layout on sign-off's extraction (the
extraction gap, the routed layout), and ``make signoff`` runs each of them
but the extraction gap after the sign-off command. Each stops with a
``FAIL`` line when it cannot run or its input is missing. ``make
recovery-cases`` shows the hold-buffer and area limits, the spares' share
and the port-lead list failing on bad inputs, and ``make
power-split-case`` the power split and its limit.

.. list-table::
   :header-rows: 1
   :widths: 22 50 28

   * - target
     - what it gives
     - fails on
   * - ``hold-buffers``
     - every hold buffer classed by the path it repairs (scan hop, same
       clock gate, different gates, memory input or output, port), with
       the launch and capture clock arrivals at FF
     - more than 2,400 hold buffers
   * - ``cell-area``
     - standard-cell area with fill, taps and spares apart, and the
       spares' share of the other cells by count (without their ties) and
       by area (with them)
     - more than 8,876 um2, or a share outside 1% to 2%
   * - ``power-split``
     - the standard cells' power at TT on the workload's activity by
       class (clock buffers and gates, register clock pins, the rest of the
       registers, logic, hold buffers, spares), reconciled with the
       sign-off run's groups, with ungated register bits by unit
     - more than 12.7 mW, or an empty activity file, or one that
       annotates no pin
   * - ``port-leads``
     - the clock gates above input-capture registers, with their
       registers' arrival against the mean and the slacks that bound a
       lead
     - constraints without port budgets
   * - ``extraction-gap``
     - the layout tool's own extraction against the flow's on the routed
       layout, by layer, with the setup and hold each gives
     - an extraction that leaves loaded nets without parasitics, or no
       timed path
   * - ``check-vt`` (in ``checks``)
     - the SLVT share of the synthesized and final netlists
     - more than 25%

Metal-only ECO
--------------

A metal-only ECO changes a frozen layout on the signal layers alone, with
spare cells that are already placed. It is written in the block's ECO file
as ``eco_connect`` commands, each of which moves one pin to a net given by
name. A net that does not exist yet is made. A spare input leaves its tie
net, and a spare output, which is open, joins its first net. This edit
puts the spare buffer of cluster ``spare_b000`` into the data input of a
register::

   eco_connect spare_b000_2 A _013510_
   eco_connect spare_b000_2 Y eco_op_query_7_1
   eco_connect {u_dot.op_query\[7\]\[1\]$_DFFE_PP_} D eco_op_query_7_1

Names are given as the database holds them, with the backslashes of the
netlist. ``eco_connect`` lifts the don't-touch marks of the cell and nets
for the change and sets them back after it, and records the nets on both
sides. Its first call starts incremental global routing, which sees only
the nets changed after it, so every edit must be made through it.

When the ECO file has recorded any net, the ECO stage repairs nothing. It
destroys the wires of the recorded nets, routes them again, globally and
then in detail with the route stage's router options, extracts the layout
and times it at SS and FF as before. No decap cell is removed and no cell
is placed, so every cell stays where it was. The stage stops with an error
when a cell was added, removed or changed all the same. A miss found after
the edit is reported (``eco: misses remain after the edit``) and left for
another edit to mend. ``reports/eco_changes.txt`` lists each reconnected
pin with its old and new net. The finish stage then fills the same gaps as
in the released layout.

The make variable ``ECO_FILE`` names an ECO file that stands in for the
block's, so that an edit can be tried on a copy of the routed layout. With
no edit, the ECO and finish stages write the released layout again, byte
for byte.

A metal-only ECO is judged by a sign-off configuration of its own, which
includes the block's limits file, names the final DEF and GDS of the ECO
and holds a ``[frozen]`` table whose start is the released layout's final
DEF. The table keeps the following:

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - item
     - held because
   * - ``placement``, ``base_layers``
     - every cell of the released layout, fill included, stays in its
       place, so the masks below the first via are reused
   * - ``logic``
     - only buffers and inverter pairs may be added in a path, so the
       function is that of the released netlist
   * - ``clock_tree``
     - the tree and its sinks, the spare flip-flops among them, are those
       of the released layout
   * - ``ports``, ``pins``, ``pin_order``, ``outline``
     - the abstract that chip integration uses does not change
   * - layers ``V7``, ``M8``, ``V8``, ``M9``
     - the supply mesh is not touched

The ``netlist`` item is not kept, because the connections change by
design. M1 is not kept either, since the check reads each new via from a
pin to M2 as a shape on M1 too. An ECO passes when the command gives
``SIGNOFF PASS`` with ``cells_added``, ``cells_removed``,
``cells_resized`` and ``cells_moved`` at 0. ``nets_rerouted`` counts the
nets that the edit recorded and any that the router re-laid beside them,
which the ECO's run record lists. ``make spare-eco-trial``
runs the edit of ``tests/cases/spare_eco_trial.tcl`` this way with
``signoff/tka_spare_trial.toml``, and ``make check-eco-case`` shows the
stage stopping on the same edit with a threshold swap added. The run
record *Spare-cell ECO trial* gives the result. The trial edit is not
part of the released layout.

Functional ECO
--------------

A function change of a released layout is made as a metal-only ECO in
which spare cells take the new logic. The checkout keeps the release's RTL,
scripts and testbench, so that make still rebuilds the released database
byte for byte and ``tb/`` stays equal to its locked copy. The RTL and
testbench changes are patches that make applies to a copy, the changed
RTL is synthesized as the reference of the ECO's equivalence checks, and
the edit is an ECO file run by the ECO stage on a copy of the released
routed database and its extraction, which the finish and GDS stages then
complete. The ECO file holds each net that it reads to the cell that
drives it in the released layout, and stops on any other layout. The ECO
has its own sign-off configuration with a ``[frozen]`` table.

ECO A of Release 1.4 was made this way, and its patches, edit and
configuration stay at the Release 1.4 commit (README, section Status). The
next full layout takes such a change into the RTL and testbench, and the
ECO's files leave the checkout.

Block files
-----------

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - file
     - contents
   * - ``block.mk``
     - top module, RTL files, functional constraints, ``LANES`` and the
       synthesis guard band
   * - ``setup.tcl``
     - outline and core of the L, site and row grid, halos, utilization
       target and placement density, pin sides, signal layers, scan
       enable and chain plan, macro power for the drop estimate, the
       guard bands of placement, clock tree and global route, the hold
       margin, the memories' setup and hold margins, the span under which
       signal nets stay below M6, the recovery stage's thresholds, the
       cells that the block bars beside the kit's, and the spare-cell plan
   * - ``floorplan.tcl``
     - macro placement from the data flow, keep-outs and row cuts, pin
       regions by interface, taps and the power grid
   * - ``clock.tcl``
     - skew bound of the tree, the macros' clock buffers and leads, and
       the input-capture banks led with their buffers and bounds
   * - ``eco.tcl``
     - repair margins of the ECO stage and any edits
   * - ``layer_rc.tcl``
     - per-layer resistance and capacitance fitted to extraction, generated
       by ``scripts/fit_layer_rc.tcl`` (document *Timing correlation*)

The library knows the block only through these files and a few
conventions: the scan ports are ``scan_in[i]`` and ``scan_out[i]``, the
constraints of mode ``M`` are ``constraints/NAME_M.sdc``, and the macros'
clock pin is named in ``clock.tcl``. The split from a single flow folder
rebuilt the same layout, DEF for DEF, as the run record *Library split*
shows.

Kit set-up
----------

The kit set-up (``flow/kit_setup.tcl``) runs in plain Tcl before synthesis
(``make kit``) and writes ``build/kit/kit.tcl``, which every later stage and
check sources, and ``build/kit/tracks.tcl``. It finds its inputs in the
installed ASAP7 platform under ``$FLOW_HOME/platforms/asap7`` at build time,
so nothing of the kit is copied into the project. It stops without writing
anything when a file is missing or found more than once, when fewer than 500
cells are read, when a cell list comes out empty, when a ``DFFHQN``
flip-flop lacks its ``SDFH`` scan twin, when ``DFFASRHQNx1_ASAP7_75t_L``,
``ICGx4_ASAP7_75t_L`` or ``BUFx4_ASAP7_75t_R`` is missing, when
``TAPCELL_ASAP7_75t_R`` is not a well tap, or when a layer from M1 to M7
has no tracks.

.. list-table::
   :header-rows: 1
   :widths: 22 44 34

   * - input
     - files of the platform
     - taken for
   * - standard-cell timing
     - NLDM Liberty of the AO, INVBUF, OA, SEQ and SIMPLE groups in LVT, RVT
       and SLVT, at SS, TT and FF (15 files a corner)
     - every corner's libraries, and the cell names of the SS files (606
       cells), from which every cell list below is drawn
   * - memories
     - Liberty and LEF of ``fakeram7_64x256`` and ``fakeram_256x128``, one
       typical view each
     - the seven macros
   * - technology
     - ``asap7_tech_1x_201209.lef``
     - layers, vias and rules
   * - cell layout
     - the 1x LEFs of the L, R and SL cells
     - cell views, the tap cell
   * - tracks
     - ``openRoad/make_tracks.tcl``
     - the lines for M1 to M7
   * - parasitics
     - ``setRC.tcl``, ``rcx_patterns.rules``
     - named for the estimates and for extraction
   * - stock settings
     - ``config.mk``
     - the check below, nothing else

The cell libraries of the SRAM threshold, the multi-bit flip-flop libraries
marked FAKE and the CCS models are not read.

What the set-up allows
~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 24 56 20

   * - item
     - allowed
     - cells
   * - signal routing
     - M2 to M7, with M1 left to the cell pins and the rails
     -
   * - clock routing
     - M4 to M7
     -
   * - supply layers
     - M8 and M9 for the block's mesh and supply pins
     -
   * - tracks
     - the platform's own offsets and pitches for M1 to M7, and no tracks on
       M8, M9 or Pad, so no signal wire can be placed there
     -
   * - don't use, every stage
     - no fractional drive: every cell whose drive has a ``p`` in it
       (``xp33``, ``xp5``, ``x1p5``, ``x5p33``, ``x2p67DC`` and the like)
     - 207 barred
   * - don't use, synthesis
     - the 207, and also ``DFFHQx4`` and ``DFFLQx4``, which have no scan twin,
       and every ``SDF`` cell, so that synthesis maps to ``DFFHQN`` and scan
       replacement swaps in the ``SDFH`` twins after the floorplan
     - 237 barred, 9 twin pairs
   * - clock tree
     - LVT buffers and inverters of drive 4 and up: ``BUFx4``, ``x4f``,
       ``x5``, ``x6f``, ``x8``, ``x10``, ``x12``, ``x12f``, ``x16f``,
       ``x24`` and ``INVx4``, ``x5``, ``x6``, ``x8``, ``x11``, ``x13``
     - 10 and 6
   * - hold repair
     - RVT buffers ``BUFx2`` to ``BUFx24``. Every other buffer is set
       don't use while hold is repaired.
     - 12
   * - tie and tap cells
     - ``TIELOx1``, ``TIEHIx1`` and ``TAPCELL`` in RVT
     - 3

It only tightens
~~~~~~~~~~~~~~~~

The kit itself bars nothing: no cell of its Liberty files carries a
``dont_use`` attribute. The limits come from the platform's stock settings
(``config.mk``), which the stock flow applies, and from the technology
LEF. The table compares them with what the set-up writes.

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * - item
     - platform
     - set-up
   * - signal layers
     - ``MIN_ROUTING_LAYER`` M2, ``MAX_ROUTING_LAYER`` M7
     - M2 to M7, the same
   * - clock layers
     - ``MIN_CLK_ROUTING_LAYER`` M4, up to M7
     - M4 to M7, the same
   * - tracks
     - M1 to M9 and Pad
     - M1 to M7 with the same lines, the rest dropped
   * - layers of the technology LEF
     - routing layers M1 to M9 and Pad, vertical on odd M layers, horizontal
       on even ones and on Pad
     - every layer named is one of them, and the grid draws M8 horizontal
       and M9 vertical, as the LEF orients them
   * - fractional drives
     - ``*x1p*_ASAP7*`` and ``*xp*_ASAP7*``, which match 189 cells of the
       three libraries
     - all 189 barred, and 18 more that the patterns miss:
       ``CKINVDCx5p33``, ``x6p67``, ``x9p33`` and ``ICGx2p67DC``,
       ``x5p33DC``, ``x6p67DC``, each in three thresholds
   * - ``SDF*``
     - barred (24 cells)
     - barred in synthesis, used by scan replacement
   * - ``ICG*``
     - barred (30 cells)
     - the 9 fractional ones barred, the 21 of whole drive allowed
   * - clock cells
     - no list
     - 16 LVT cells of drive 4 and up
   * - hold buffers
     - no list applied (``HOLD_BUF_CELL`` names ``BUFx2`` of the primary
       threshold, and no stock script reads it)
     - 12 RVT buffers, none of them barred

The stock settings also bar ``SDF*`` and ``ICG*``. That is a choice of the
stock flow and not a prohibition of the kit. The kit's Liberty and LEF files
describe these cells like any other, and the platform's own comment gives
easing congestion as the reason for the whole list. The project keeps them
on purpose, because full scan would otherwise need a multiplexer in front
of every flip-flop and clock gating would have no cell (*Design review*,
case R11). The inferred clock gates are ``ICGx4_ASAP7_75t_L``.

Fill cells are placed by name after routing and are not in the Liberty
files, so no don't-use list applies to them. The stock settings fill with
``FILLERxp5`` as well, although ``*xp*_ASAP7*`` matches its name.

Check against the platform
~~~~~~~~~~~~~~~~~~~~~~~~~~

Before it writes anything, the set-up reads ``DONT_USE_CELLS`` and the three
routing-layer settings from the platform's ``config.mk``, and the order of
the routing layers from the technology LEF. It fails when a cell of the
libraries that a stock pattern matches is not in the don't-use list
(``SDF*`` and ``ICG*`` excepted, for the reason above), when the signal or
clock layers reach below or above the stock range, or when a layer that it
names is not a routing layer of the LEF. It also fails when ``config.mk``
is missing or sets none of the four values.

With the installed platform the check passes, and the set-up writes the
same ``kit.tcl`` and ``tracks.tcl`` as before the check was added (compared
line by line, with only the output folder in the tracks path differing).

The bad input ``tests/cases/kit_platform_bars_more.tcl`` builds a platform
folder whose libraries, LEFs and tracks are the installed ones and whose
stock settings also bar ``BUFx4_*`` and end routing at M6. It is run as
follows, from the top of the checkout::

   tclsh tests/cases/kit_platform_bars_more.tcl build/kit_case
   env FLOW_HOME=$PWD/build/kit_case tclsh flow/kit_setup.tcl build/kit_case/kit

The set-up then exits with status 1, writes no file and prints::

   kit_setup: the set-up allows what the platform bars: BUFx4_ASAP7_75t_L, BUFx4_ASAP7_75t_R, BUFx4_ASAP7_75t_SL, signal layers M2 to M7, clock layers M4 to M7

The figures of this section come from the set-up run on the installed
platform at commit bec818e with the check added.
