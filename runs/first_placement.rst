First placement
===============

The first placements took the synthesized netlist through the floorplan,
scan replacement, timing-driven global placement and detailed placement, and
were timed at SS on placement estimates with ideal clocks, the 5% derates and
the clock uncertainty of ``constraints/tka_func.sdc``. Every flip-flop but the
four reset synchronizer flip-flops was an SDFH scan flip-flop, with its scan
input tied low and its enable on ``scan_en``. The RTL was still changing
between runs, so the rows of the results table do not share one netlist.

Outline too small
-----------------

On the planned 249 x 166 um outline the placed design used 65.9% of the L
and missed setup by 135 ps on 280 endpoints::

   wns_ns -0.135
   tns_ns -10.302
   cells 65248
   cell_area_um2 9809.9

The plan sized the outline for 8,100 um2 of cells at 52%. The placed design
held 9,930 um2 with the taps, because synthesis gave more flip-flops and more
logic than estimated (see the run record First synthesis) and scan replacement and
placement repair added about 1,600 um2 on top. The keep-outs of the seven
macros take 14,988 um2 whatever the outline.

The outline was set from the placed area: a free area of 9,930 / 0.52 =
19,100 um2 plus the keep-outs needs a core L of about 34,100 um2, which a
3:2 outline of 265.5 x 177 um gives (34,242 um2 of core). That run placed at
51.4% and missed setup by 105 ps on 26 endpoints in the dot-product array,
the bound broadcaster and the insertion engine.

Setup repair at placement
-------------------------

A setup repair after detailed placement (sizing, threshold swaps, buffering
and restructuring of late cones), followed by legalization, met the clock
with 52 ps to spare and took the cell area from 9,762 to 9,702 um2. It is
now part of ``flow/place.tcl``.

Power grid
----------

With M5 straps every 10.8 um the static drop at the typical corner was
2.07% on VDD, at 42.9 mW (default activity, no clock tree, each 256x128 at
3 mW and each 64x256 at 2 mW), worst under the query-vector macros where the
dot-product array is densest. M5 straps every 5.4 um brought it to 1.54%
(1.35% on the final placement), and M5 and M6 both at 5.4 um to 1.20%. M6
stays at 10.8 um to keep its tracks for signals, which leaves about half of
the 3% for the clock tree and the workload's activity.

Results
-------

=========================  ===========  =========  =========  ========  =========  ==========
Run                        Outline      On the L   WNS (ps)   Failing   Cells      Cell area
=========================  ===========  =========  =========  ========  =========  ==========
planned outline            249 x 166    65.9%      -135       280       65,248     9,810
outline from placed area   265.5 x 177  51.4%      -105       26        64,464     9,762
with setup repair          265.5 x 177  51.1%      +52        0         63,432     9,702
M5 straps at 5.4 um        265.5 x 177  51.2%      +31        0         63,741     9,718
=========================  ===========  =========  =========  ========  =========  ==========

Cell area is in um2 without taps. The third row's share of the L is worked
out from its cell area, the others are the floorplan check's. The last row
is a clean run of
``make ci-flow`` (45 s on 8 threads)::

   wns_ns 0.031
   tns_ns 0.000
   hold_ns 0.015
   cells 63741
   flops 12304
   slvt_share 0.0502
   utilization on the L: 51.2% (cells and taps 9849.9 um2 over 19253.9 um2; core 34241.8, keep-outs 14987.9), band 47-58%
   check_floorplan: pass

The tightest path into each unit, from ``build/tka/reports/placed_units.txt``:

=========  ==========  ====================================================================
Unit       Slack (ps)  Path
=========  ==========  ====================================================================
u_dot      31.0        ``u_dot.group_sum[6][2]`` to ``u_dot.block_sum[1][18]``
u_ingress  65.2        ``u_ingress.beat[49]`` to ``u_ingress.cnt_filtered[25]``
u_insert   69.6        ``u_insert.stage2_leaf[4]`` to ``u_insert.stage2_accept``
u_bcast    73.2        ``u_ingress.staged_slot[2]`` to ``u_bcast.out_bound[8]``
u_queue    84.7        ``u_ingress.beat[48]`` to ``u_queue.head_valid``
=========  ==========  ====================================================================

The placer put the ingress, queue and broadcaster registers near the
insertion engine in the southeast quarter rather than beside the shard pins.
Timing met regardless, so no region holds them to the west edge yet.

The early sign-off run on this placed DEF passed lock, placement (taps, all
63,741 cells), constrained, exceptions and sdc. The flow's stops were each
seen to fail once on the real design: a constraint on a missing pin, a
constraint file without the result port delays (65 untimed endpoints), a
disconnected VDD pin and a macro moved into another's keep-out.

Not checked
-----------

- No clock tree: clocks are ideal, hold is known only at SS (+15 ps), and the
  FF corner and the shift mode were not timed.
- Scan chains are not stitched. The tie-low net of the scan inputs is kept
  whole and unbuffered, so its wiring is not representative.
- Routing is not part of the flow yet. One global route of the placed
  design, run by hand without a clock tree, had no overflow and used 15% of
  the M2 to M7 capacity. Its tightest spot (109% of what detailed routing can
  fill) lies at the lower end of ``u_insert.u_dist1``'s pin edge. The router
  counted no capacity taken by the straps, so their cost in tracks is still
  unmeasured.
- The SRAM timing views are typical only, and the drop figures rest on
  default activity without a clock tree, so all are estimates.
