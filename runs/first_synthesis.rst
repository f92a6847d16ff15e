First synthesis
===============

The complete RTL was synthesized at the slow corner (SS, LVT, RVT and SLVT
libraries) with ``constraints/tka_func.sdc`` on 2026-12-22, from commit
6969cbb with the re-rank, dot-product, sorter, query loader and query-vector
store units still uncommitted in the working tree. Registers keep their RTL
names and polarity, and every flip-flop maps to DFFHQN so that scan
replacement finds a twin for each.

Results
-------

Cells and area exclude the seven macros (10,286 um2).

==============================  =============  =============
Figure                          ``LANES=32``   ``LANES=16``
==============================  =============  =============
standard cells                  59,409         56,055
flip-flops                      12,304         11,828
cell area (um2)                 8,279          7,817
SLVT share of instances         5.6%           5.4%
setup slack, layout estimate    +5 ps          0 ps
==============================  =============  =============

The summary written by the flow for ``LANES=32``::

   cells 59409
   flops 12304
   slvt_share 0.0557

The latest path by the estimate runs from the ingress beat register
(``u_ingress.beat[49]``) through the filter and the compaction logic into
the candidate queue (``u_queue.entries[4][60]``), 28 cells deep.

What it decided
---------------

The instance count is 19% above the estimate of 50,000, and 16 lanes bring
it 3,354 instances nearer. ``LANES`` stays at 32 in the flow until that
choice is made, since it also sets the re-rank rate.

The cell area before scan replacement is already above the plan's 8,100 um2,
which counted scan flip-flops. There are 12,304 flip-flops against about
11,000, and each SDFHx1 takes 0.3645 um2 against 0.2916 um2 for DFFHQNx1.
Scan replacement alone therefore adds about 900 um2. The first placement
(the run record First placement) sizes the outline from the placed area.

Open points
-----------

- No unit instantiates the clock-gate wrapper, so the netlist holds no ICG
  cell and every register is clocked ungated.
- Synthesis reports that from power-up, before the AHB reset synchronizer
  releases, two macro inputs can be unknown in a four-state gate simulation
  where the RTL has a value (the select comes from ``u_ahb_reset.u_stage2``).
- The netlist was neither simulated nor proved equal to the RTL in this run.
