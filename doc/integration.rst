Integration notes
=================

Adour-TKA is delivered to the chip as one hard block, ``tka`` (top module
``tka_top``), on ASAP7. It is an L-shaped block of 256.5 x 171 um whose
northeast quarter is left to the packet buffer. Its signal pins lie on the
west and south edges only, its supplies come in on M8 and M9 stripes, and
it runs on two asynchronous clocks, ``clk`` at 1.0 GHz and ``hclk`` at
250 MHz. The 850 MHz grade of the same block is Release 1.1, and this
layout also meets that clock (section Clocks). The ports, their protocols and the registers are specified in
*Interface*.

Release 1.4 is the Release 1.3 layout with ECO A, which changed the
vector reads' protection and the ``STATUS`` read in metal only. From
Release 1.5 both are in the RTL (document *Interface*, section Changes
between releases). Release 1.4's outline, pins, cells, clock tree and
supply grid are those of Release 1.3, so the abstract, the pin table and
the grid below serve both. The figures below come from the Release 1.3
layout, built by the flow of the release (run ``r13h`` in the run table),
and from its full sign-off run, which gave ``SIGNOFF PASS`` and is recorded
in the run table and in the run record *Release 1.3*. The ECO A layout
gave the same timing, power and drop figures in its own sign-off run (run
record *Release 1.4*). The clock insertion delays come from the
project's clock report and the scan shift from its shift simulation, both
on the same layout.

Outline
-------

Coordinates are in um from the southwest corner of the block. The die is an
L of six vertices, and the core, which holds the rows, follows it 1.08 um
inside on the site and row grid.

=========================  ================  ================
vertex                     die               core
=========================  ================  ================
southwest                  (0, 0)            (1.08, 1.08)
southeast                  (256.5, 0)        (255.42, 1.08)
east end of the notch      (256.5, 85.5)     (255.42, 84.24)
notch corner               (128.25, 85.5)    (127.17, 84.24)
north end of the notch     (128.25, 171)     (127.17, 169.83)
northwest                  (0, 171)          (1.08, 169.83)
=========================  ================  ================

=============================  ============  =======  =====
edge                           position      length   pins
=============================  ============  =======  =====
west                           x = 0         171      324
south                          y = 0         256.5    788
east                           x = 256.5     85.5     none
notch, facing north            y = 85.5      128.25   none
notch, facing east             x = 128.25    85.5     none
north                          y = 171       128.25   none
=============================  ============  =======  =====

The bounding box is 256.5 x 171 um (43,861.5 um\ :sup:`2`, 3:2), and the L
covers three quarters of it, 32,896.1 um\ :sup:`2`. The notch itself is
128.25 x 85.5 um. The rows stay 1.08 um and the supply stripes at least
1.0 um inside every edge, and no pin lies on the north, east or notch
edges, so the packet buffer can abut both notch edges.

Pins
----

Every signal pin is a small rectangle that touches the die edge. Pins on
the west edge are on the horizontal layers M4 (0.084 x 0.024 um) and M6
(0.069 x 0.032 um). Pins on the south edge are on the vertical layers M5
(0.024 x 0.084 um) and M7 (0.032 x 0.069 um). The chip reaches each pin on
its own layer from outside the block. Spans are the lowest and highest pin
centre of a group along its edge.

.. list-table:: West edge (x = 0), south to north
   :header-rows: 1
   :widths: 46 10 24 10 10

   * - ports
     - pins
     - span, y (um)
     - M4
     - M6
   * - ``bnd_valid``, ``bnd_ready``, ``bnd_data``
     - 66
     - 86.412 to 109.584
     - 40
     - 26
   * - ``cand_valid``, ``cand_ready``, ``cand_data``
     - 258
     - 109.644 to 168.876
     - 157
     - 101

.. list-table:: South edge (y = 0), west to east
   :header-rows: 1
   :widths: 46 10 24 10 10

   * - ports
     - pins
     - span, x (um)
     - M5
     - M7
   * - ``qry_*``
     - 265
     - 29.772 to 67.692
     - 156
     - 109
   * - ``res_*``
     - 66
     - 67.728 to 81.680
     - 36
     - 30
   * - ``axi_ar*``, ``axi_r*``
     - 332
     - 81.708 to 121.548
     - 195
     - 137
   * - ``rst_n``, ``clk``, ``test_mode``, ``scan_en``, ``scan_in[2:0]``, ``scan_in[15:10]``
     - 13
     - 121.616 to 122.256
     - 7
     - 6
   * - ``scan_in[9:3]``, ``scan_out[15:0]``
     - 23
     - 196.044 to 198.060
     - 15
     - 8
   * - ``ahb_*``, ``hclk``, ``hresetn``, ``irq``
     - 89
     - 198.156 to 254.412
     - 51
     - 38

The clock pins are ``clk`` at x = 121.740 and ``hclk`` at x = 202.380, both
on M5. The exact place of every pin is in the routed DEF.

Supplies and IR drop
--------------------

The block has one supply, ``VDD``, and one ground, ``VSS``. Both are pins on
the M9 and M8 stripes of the block's mesh, 1.6 um wide at a pitch of
21.6 um, with each ``VSS`` stripe 1.2 um beyond its ``VDD`` stripe.

====  =====  ============  =======================  ==============================
net   layer  stripes       first edge               extent
====  =====  ============  =======================  ==============================
VDD   M9     12 vertical   x = 4.28 + 21.6 k        y 1.071 to 169.839 for k 0 to
                                                    5, to 84.5 for k 6 to 11
VSS   M9     12 vertical   x = 7.08 + 21.6 k        as VDD
VDD   M8     8 horizontal  y = 4.28 + 21.6 k        x 1.08 to 255.42 for k 0 to 3,
                                                    to 127.25 for k 4 to 7
VSS   M8     8 horizontal  y = 7.08 + 21.6 k        as VDD
====  =====  ============  =======================  ==============================

Inside the block the grid runs down to the rows as follows.

=====================  =====================================  ==========  =========
layer                  use                                    width (um)  pitch (um)
=====================  =====================================  ==========  =========
M1, M2                 rails along every row                  0.018       0.27
M5                     straps                                 0.12        5.4
M6                     straps                                 0.288       10.8
M7                     straps                                 0.544       21.6
M8, M9                 mesh and supply pins                   1.6         21.6
M5 over each memory    macro grid on the memory's M4 pins     0.12        2.16
=====================  =====================================  ==========  =========

The sign-off run solved the static drop of each rail at the typical corner
(0.7 V), with the power of the testbench's workload on the final netlist
(52.0 mW, 38.0 mW of it in the memories' Liberty power) and with each net
held ideal at its 12 M9 stripes.

=====  =================  ==================================================
rail   worst drop         at
=====  =================  ==================================================
VDD    7.26 mV (1.04%)    the first ID memory's clock buffer, (95.4, 165.5)
VSS    8.17 mV (1.17%)    the first distance memory, (181.5, 53.3)
=====  =================  ==================================================

The requirement limits the static drop to 3% per rail, and the drops of
the block and of the chip add. The block takes 1.5% of it per rail,
counted from its M9 stripes with ideal supplies there, and leaves 1.5%
to the chip, from the supply to the block's M9 stripes. Each share is
10.5 mV at TT (0.7 V) and 9.45 mV at SS (0.63 V).

The project's own drop run solves the routed grid with the requirement's
memory power, 3 mW for each 256x128 and 2 mW for each 64x256 memory, and
again with that power scaled by 1.176 from 850 MHz to 1.0 GHz, once with
the timer's default activity (``make ir-drop``) and once with the
switching activity of the workload run simulated on the final netlist
(``make ir-drop-activity``, every pin annotated). On the Release 1.3
layout:

==========================  ==============  ============  ============
run                         cell power      VDD           VSS
==========================  ==============  ============  ============
sign-off, workload          14.1 mW         1.04%         1.17%
own, default activity, x1   43.1 mW         2.43%         2.44%
own, default, x1.176        43.1 mW         2.43%         2.45%
own, workload, x1           13.4 mW         0.85%         0.92%
own, workload, x1.176       13.4 mW         0.89%         0.94%
==========================  ==============  ============  ============

The default activity puts three times the workload's power into the
standard cells, a toggle rate that the block's function does not reach,
so that run bounds the drop from above. With the workload's activity the
two runs differ in the memories' power: the sign-off run takes their
Liberty power (38.0 mW), the own run the requirement's estimates (18 mW,
or 21.2 mW scaled). A chip should budget the higher workload figure, the
sign-off run's 1.17% (8.17 mV), which stays within the block's share of
1.5% with 2.3 mV to spare. The analysis fed every one of
the 12 M9 stripes of each net, so the chip must connect to all of them.
The block's sign-off configuration checks its drop against the whole 3%,
so the 1.5% share is held by these runs and not by the sign-off command.

The block has no signal wire on M8 or M9 (wire length 0 on both in the
sign-off run). It uses M1 to M7 for signals over its whole area.

Clocks
------

==========  ===========  ==================  =================================
clock       pin          period              domain
==========  ===========  ==================  =================================
``clk``     south, M5    1.000 ns (1.0 GHz)  everything but the register slave
``hclk``    south, M5    4.0 ns (250 MHz)    register slave and ``irq``
==========  ===========  ==================  =================================

The two clocks are asynchronous, and every crossing between them is inside
the block. In scan shift both run at 100 MHz through the same pins and
trees. The trees were built and timed with each clock pin driven as a
``BUFx4_ASAP7_75t_R`` drives it, so a slower clock edge at the pin adds to
the delays below.

The port budgets are counted from the mean clock arrival at the block's
registers. The chip balances its tree to each clock pin with that mean as
the pin's insertion delay, so that the chip's registers and the block's
registers see the edge at the same time on average. The sign-off run gives
the mean, midway between the early and late arrival, over the registers
alone, and the largest distance of a port register's arrival from it.

==========  ======  ============  ==============  ==========================
clock       corner  mean (ps)     port registers  largest distance (ps)
==========  ======  ============  ==============  ==========================
``clk``     SS      254.5         1,355           13.8
``clk``     TT      187.9         1,355           9.2
``clk``     FF      151.5         1,355           6.9
``hclk``    SS      128.9         122             1.8
``hclk``    TT      93.8          122             1.7
``hclk``    FF      74.4          122             1.7
==========  ======  ============  ==============  ==========================

The clock report gives the late arrival at every sink, memories included,
with the 5% late derate of the constraints, on one extraction of the routed
wires used at all three corners (``make check-clocks`` on the Release 1.3
layout). Every sink of both clocks was reached at every corner.

==========  ======  ======  ================================  =========  ===========  ===============
clock       corner  sinks   insertion, min / mean / max (ps)  skew, all  skew among   memories (ps)
                                                              (ps)       registers
                                                                         (ps)
==========  ======  ======  ================================  =========  ===========  ===============
``clk``     SS      12,347  78.7 / 276.0 / 296.2              217.5      33.7         78.7 to 246.5
``clk``     TT      12,347  54.8 / 203.3 / 219.6              164.7      26.7         54.8 to 182.7
``clk``     FF      12,347  42.4 / 163.5 / 178.6              136.2      24.7         42.4 to 148.4
``hclk``    SS      140     137.6 / 138.4 / 140.2             2.5        2.5          none
``hclk``    TT      140     99.8 / 100.7 / 102.3              2.6        2.6          none
``hclk``    FF      140     78.8 / 79.7 / 81.5                2.7        2.7          none
==========  ======  ======  ================================  =========  ===========  ===============

Each memory hangs on a clock buffer of its own, fed from a tap on the
tree that leads the registers' mean, for its hold time and read path. A
memory's lead is planned as the window in which its paths in and out
keep 50 ps of setup at SS and 10 ps of hold at FF, and ``make
memory-leads`` checks it. On this layout the leads at SS are 197.4 ps
for the node memory, whose read path into the tree replay is the longest
memory path, 76.4 and 76.8 ps for the distance memories, 38.0 and 38.1
ps for the query-vector memories and 29.6 and 29.8 ps for the ID
memories, each inside its window (document *Timing correlation*, section
Clock trees). The node memory's clock therefore arrives first of all
sinks, which is why the spread over all sinks is far larger than among
the registers. The tree builder was given a bound of 30 ps among
registers.

The same layout meets the 850 MHz grade's clock. Timed by the sign-off
command with ``clk`` at 1.176 ns and every other constraint as here
(``make timing-850``), its worst setup is +188.2 ps at SS in ``func`` and
+467.1 ps in ``shift``, and its worst hold +11.5 ps at FF in both modes,
so a chip can run the block at either clock.

Port budgets
------------

The budgets are the external delays of the functional constraints. An
input budget is the time after the mean clock arrival by which the chip
must have brought the input to the pin. An output budget is the time that
the chip has from the pin to its capturing register, setup included,
before the next edge at the same mean arrival. Every minimum delay is 0 ps,
so an input must not change before the mean clock arrival, and the block's
outputs change no earlier than that. The budgets assume that the chip
drives every input as ``BUFx4_ASAP7_75t_R`` does and loads every output
with 10 fF. The clock uncertainties are those of the specification: 35 ps
setup and 8 ps hold on ``clk``, 120 ps setup and 8 ps hold on ``hclk``.

.. list-table::
   :header-rows: 1
   :widths: 52 16 16 16

   * - ports
     - clock
     - input (ps)
     - output (ps)
   * - ``cand_*``, ``bnd_*``
     - ``clk``
     - 470
     - 470
   * - ``qry_*``, ``res_*``
     - ``clk``
     - 530
     - 530
   * - ``axi_*``
     - ``clk``
     - 640
     - 640
   * - ``scan_en``, ``test_mode``, ``scan_in[14:0]``, ``scan_out[14:0]``
     - ``clk``
     - 470
     - 470
   * - ``ahb_*``
     - ``hclk``
     - 1,600
     - 1,600
   * - ``hresetn`` (in), ``irq`` (out)
     - ``hclk``
     - 470
     - 470
   * - ``scan_in[15]``, ``scan_out[15]``
     - ``hclk``
     - 470
     - 470

``rst_n`` has no budget. It is asynchronous and reaches only the two
flip-flops of its synchronizer, and its wire inside the block is bounded
to one ``clk`` period with no removal check. ``scan_en`` and ``test_mode`` are
constant 0 in functional mode, so their budget there times no path.

In scan shift both clocks have a period of 10 ns, and every port has
3,000 ps in and out on its own clock, minimum 0 ps. The ports on ``hclk``
are then ``hresetn``, ``ahb_*``, ``irq`` and chain 15, and all others are
on ``clk``.

With these budgets the sign-off run of the Release 1.3 layout had a worst
setup slack of +12.2 ps at SS and a worst hold slack of +11.5 ps at FF in
functional mode, and +291.1 ps and +11.5 ps in scan shift.

Hold margin
-----------

Hold inside the block is repaired to at least 10 ps at FF in both modes,
after the 8 ps hold uncertainty, with RVT hold buffers. Flat timing of a
block inside a chip has been seen to read hold inside the block 4 to 6 ps
worse than the block alone, so the margin leaves at least 4 ps after that.
The clock-tree and global-route stages repair to 15 ps on their estimates
and the ECO stage to 11.5 ps on the extracted layout, since its session
holds both corners and reads port-input hold at FF up to 0.8 ps better
than sign-off does (run ``r19a``). On the Release 1.3
layout the worst hold is +11.5 ps at FF and +30.6 ps at SS, with 4,733
hold buffers. On the Release 1.1 layout the same flow
with both margins at 0 read +6.7 ps at FF on the ECO stage's extraction,
with 3,493 hold buffers
(296.8 um\ :sup:`2`) against 4,133 (358.0 um\ :sup:`2`), so the margin
costs 640 buffers and 61.2 um\ :sup:`2`, 0.7% of the standard-cell area
(run ``r11f_hold0`` in ``runs/runs.csv``).

Bound messages
--------------

The bound port feeds the transmit path toward the shards. A message names
only the slot, so the transmit path must deliver it to the shards before
they start a later query of the same slot.

Vector read fabric
------------------

The vector read master issues every read with ``arid`` 0, ``arlen`` 3 and
``arprot`` 0b010, a non-secure access. Releases 1.0 to 1.3 issued
``arprot`` 0b000 (document *Interface*, section Changes between releases). The fabric and any
memory firewall on the path must therefore open the vector region to
non-secure reads, or the reads fail with an error response, which removes
every survivor and sets ``ERR_READ``. The master matches read data to its reads by counting beats, four to a read, in
issue order. It does not examine ``rid`` or ``rlast``. The fabric must
therefore return exactly four beats for every read, in the order in which
the reads were issued, as AXI4 requires for reads of one ID. A burst of
another length is not detected. It moves the boundary between reads, so
every later read is scored with beats of other vectors until the block is
reset. ``rresp[1]`` on any beat marks the read as failed, and ``rresp[0]``
is not examined, so EXOKAY counts as OKAY and DECERR as SLVERR. The fabric
is reset with the block (see Resets).

Resets
------

Each clock domain has its own reset, active low, synchronized inside the
block with asynchronous assertion. While ``rst_n`` is low the ready and
valid outputs of the ``clk`` ports are low, and no port accepts a transfer
while the logic behind it is in reset. What each reset clears alone is
given in *Interface*, section Resets.

=============  =====================  ==========================  ==============================
reset          assertion              release                     minimum length
=============  =====================  ==========================  ==============================
``rst_n``      at any time            at any time                 20 ``clk`` cycles and at least
                                                                  five ``hclk`` cycles
``hresetn``    at any time            synchronous to ``hclk``,    4 ``hclk`` cycles and at least
                                      within its 470 ps budget    five ``clk`` cycles
=============  =====================  ==========================  ==============================

Both clocks must run while either reset is held. The minimum lengths cover
each reset's two-flop crossing into the other domain and the synchronous
reset of every pipeline behind the synchronizers, and both need clock
edges. The two resets may be asserted and released in any order, and when
both are asserted each must last its own minimum length. ``rst_n`` also
drops the outstanding reads of the vector read master, so the chip resets
the fabric behind that master together with the block.

At power-up the chip holds both resets with both clocks running,
``scan_en`` and ``test_mode`` at 0, for at least the lengths above, and
then releases them. A transfer can be offered on the ports of the ``clk``
domain in the first cycle after ``rst_n`` rises and is accepted two to
three cycles later. The register slave takes an access whose address phase
falls in the first ``hclk`` cycle after ``hresetn`` rises and extends its
data phase at least until the registers leave reset. Software then writes
``SHARDS``, ``STEP`` and ``VEC_BASE`` and sets ``CTRL.ENABLE``. The first
beat of a query is accepted once the core has taken its copy of the
configuration (``STATUS.CONFIG_TAKEN``).

Scan
----

The block is full scan. Every flip-flop except the four of the reset
synchronizers and the spare flip-flops is a scan flip-flop in one of 16
chains, 12,304 in all. Each
chain holds flip-flops of one clock domain only: chains 0 to 14 are on
``clk`` and chain 15 on ``hclk``. Chain *i* runs from ``scan_in[i]`` to
``scan_out[i]``.

For shift the tester holds ``scan_en`` and ``test_mode`` at 1 and both
resets at 1, and runs both clocks at 100 MHz or slower. ``test_mode``
bypasses the reset synchronizers and ``scan_en`` opens every clock gate.
The flip-flops take data on the rising edge. In functional mode the chip
ties ``scan_en`` and ``test_mode`` to 0.

Each scan flip-flop has an inverting output, so a chain with an odd number
of inversions gives the complement of the bit shifted in at ``scan_out``,
as the last column shows.

=====  ========  ======  ==========  ===========
chain  clock     length  inversions  ``scan_out``
=====  ========  ======  ==========  ===========
0      ``clk``   811     813         inverted
1      ``clk``   811     811         inverted
2      ``clk``   811     815         inverted
3      ``clk``   811     819         inverted
4      ``clk``   811     831         inverted
5      ``clk``   811     845         inverted
6      ``clk``   811     815         inverted
7      ``clk``   811     817         inverted
8      ``clk``   811     819         inverted
9      ``clk``   811     819         inverted
10     ``clk``   811     823         inverted
11     ``clk``   811     837         inverted
12     ``clk``   811     821         inverted
13     ``clk``   811     817         inverted
14     ``clk``   812     814         true
15     ``hclk``  138     140         true
=====  ========  ======  ==========  ===========

The lengths and inversions are those that the stitching step traced in the
routed layout. A shift simulation of the routed netlist of this layout,
without delays, passed every chain, with 13,808 bits
checked at ``scan_out`` and none wrong. The simulation is described in
*Netlist checks*, section Scan shift. Capture was not simulated, and no
test patterns have been generated.

Estimates and limits
--------------------

* The seven memories have one typical Liberty view each, which is used at
  SS, TT and FF with a derate of 10% in place of 5%. Setup and hold of
  every path that starts or ends at a memory rest on that view and are
  estimates.
* The power of 52.0 mW and the drop figures rest on the memories' Liberty
  power and the requirement's estimates of 3 mW for each 256x128 and 2 mW
  for each 64x256 memory, and are estimates.
* The memories have no layout in the kit and are black boxes in the GDS.
  The sign-off DRC ran on 94 of the die's 468 windows, and 45,715 markers
  in 16 rules that stock blocks also break were not judged. The kit has no
  antenna rules.
* Every figure here comes from the block's own routed DEF and sign-off run.
  The abstract and the timing models are read back by the hand-off check,
  which also compares the models with flat timing of the routed netlist
  (document *Hand-off views*), but the block was not timed inside a chip.
* The own drop run with the timer's default activity reads 2.45% on VSS,
  above the block's share of 1.5%, and the workload figures that a chip
  should budget come from one workload run (section Supplies and IR
  drop).
