First route
===========

The first runs to GDS took the netlist with inferred clock gates through
scan replacement, global placement, chain stitching, the clock tree, global
and detailed routing, fill and the GDS merge, on the 265.5 x 177 um outline
with ``LANES=16``. Every stage from global placement to the GDS took 80 s
on 8 threads. The routed layout was then timed by the sign-off command's
slack and electrical checks alone.

Clock gating
------------

Synthesis now infers an ``ICGx4_ASAP7_75t_L`` gate for each bank of 8 or
more register bits with a shared enable. Of 11,829 register bits, 9,268 sit
behind 644 gates, and 270 bits in smaller sets keep their enable
multiplexer::

   Note: [SEQ-011] module tka_top: 644 clock gates for 9268 bits, of which 0 keep a multiplexer; no gate for 270 bits in small sets and 0 with a late or untimed enable

The gates replace the enable multiplexers, so the netlist shrank from 56,055
to 42,722 cells and from 7,817 to 6,675 um2 (without macros). The RTL also
changed a little between the two syntheses. Scan replacement joins every
gate's SE pin to ``scan_en``, so shift reaches all 11,825 scan flip-flops.

The placed design now fills 43.3% of the L, below the floorplan check's band
of 47 to 58%, so ``make ci-flow`` fails on utilization. The outline was sized
for the netlist without clock gates.

Scan chains
-----------

The chains are stitched by location after the first global placement, in
bands of ten rows walked west to east and back. Chains 0 to 14 run on
``clk`` and hold 779 or 780 flip-flops each. Chain 15 holds the 138
flip-flops of ``hclk``. No chain ends on a synchronizer's first stage. The
tie-low net of the scan inputs is removed, and each scan port has its own
buffer. ``build/tka/scan_chains.txt`` is traced again from the final
database and gives each chain's domain, length, inversions and order.

Memory clocks
-------------

The memories leave the clock nets while the tree is built. Hung afterwards
on the nearest leaf net above every clock gate, the distance memories were
clocked about 200 ps after the registers at SS, because the nearest such
leaf lay up to 102 um away::

   454.52 source latency u_insert.u_dist1.u_macro/clk ^
  -246.46 target latency u_insert.stage2_dist[257]$_DFFE_PP_/CLK ^

Hold repair then padded every write-data input. Each memory now gets its
own ``BUFx12f_ASAP7_75t_L`` beside its clock pin, fed from a tree net within
40 um whose arrival leads the registers' mean by the memory's 50 ps of hold
plus the buffer. On the same netlist:

=======================================  =============  ============
Memory clock                             Hold buffers   Cells after
                                         at the tree    the tree
=======================================  =============  ============
nearest leaf net                         8,616          56,128
own buffer, net chosen by arrival        3,172          50,649
=======================================  =============  ============

Most of the remaining hold buffers sit on input ports whose registers are
clocked after the mean arrival (input delay ``-min 0``).

Port buffers and slew
---------------------

The first sign-off run on the routed layout failed two electrical items::

   fail slew/func/SS: 16 pins over; worst rebuffer604/A 0.3616 ns (at most 0.32)
   fail port_buffers: 290 ports meet logic with no buffer or pad between

Global placement now puts a buffer on every port. After that the slew miss
moved to the ``scan_en`` tree (``clockgate$_6/SE`` at 0.3514 ns). The flow's
estimate for that net was 104 ps, because the estimates used the platform's
layer values and because repair sees no slew on a net that case analysis
holds constant. The estimates now follow the extraction rules, repair keeps
20% of each slew and capacitance limit in hand, and the case on ``scan_en``
is lifted while its tree is repaired. The worst slew at SS is then 0.278 ns.

Results
-------

Global route had no overflow (the first routes were 5,360 tracks short on
2,140 gcell edges, which the extra iterations cleared) and used 15.6% of the
M2 to M7 capacity. Its tightest spot, at (95.8, 70.7) um, is 114% full.
Detailed routing left no marker (520,193 um of wire, 599,141 vias), and
70,525 decap and filler cells fill every row. The flow's own figures are on
estimated wires:

=========================  ========  ========  =========  ========  =========
Stage                      WNS (ps)  TNS (ns)  Hold (ps)  Cells     Area um2
=========================  ========  ========  =========  ========  =========
placed, chains stitched    +47       0         +15 (SS)   47,160    8,121.7
clock tree                 +30       0         +4 (FF)    49,616    8,348.7
global route               +28       0         +7 (FF)    50,734    8,437.3
=========================  ========  ========  =========  ========  =========

Cells and area exclude macros, taps and fill. The sign-off run
(``signoff run signoff/tka.toml --only slack,electrical``) on the routed
layout, with extracted parasitics:

=======  ======  ==========  =========
Mode     Corner  Setup (ps)  Hold (ps)
=======  ======  ==========  =========
func     SS      +55.8       +13.3
func     TT      +223.7      +9.7
func     FF      +293.6      +4.8
shift    SS      +476.4      +13.3
shift    TT      +717.1      +9.7
shift    FF      +843.6      +4.8
=======  ======  ==========  =========

Every slew and capacitance item passed (worst slew 0.278 ns at SS against
0.32), and every port has a buffer. A separate run of the clocks check
found the 1,362 port registers of ``clk`` within 13.3 ps of the mean
arrival at SS (limit 58.8 ps), those of ``hclk`` within 2.0 ps, a register
skew of 25 ps and a clock slew of 35 ps at TT (limit 60). Each verdict was
FAIL only because the pending rows for slack, electrical and clocks no
longer match a failure. Paths through the memories rest on their typical
view and are estimates.

A trial of the same netlist on a 252 x 168 um outline placed at 52.3% of
the L, passed the floorplan check, and met timing after global route
(+19 ps, hold +6 ps) with no overflow.

Not checked
-----------

- The full sign-off was not run: DRC, LVS, routing, power, drop and the
  rest are unchecked on this layout.
- Hold in shift mode is repaired only as far as the functional constraints
  time the scan paths. It passed at sign-off, by 4.8 ps at FF.
- The static drop was estimated only on the placed design (2.06% on VDD and
  2.12% on VSS, no clock tree).
- The memories have no GDS in the platform, so they are empty cells in
  ``final.gds``.
