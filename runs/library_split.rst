Library split
=============

The flow was split into stage scripts that know no block (``flow/``) and
the block's own files (``blocks/tka/``): ``setup.tcl`` with the outline,
names, pin sides, sizes and stage settings, ``floorplan.tcl`` with the
macros, pins, taps and power grid, ``clock.tcl`` with the tree and macro
clock settings, and ``block.mk`` with the top module, RTL and constraints.
make selects the block with ``BLOCK`` (``tka`` by default). The outline now
stands in the block's setup file instead of on make's command line.

The layout was built from synthesis to GDS before the split (commit
6d403ff, ``build/ref``) and after it (``build/split``), both with eight
threads. The synthesized netlists are identical, and the routed DEFs differ
only in their date line. The GDS files differ only in their time stamps.

=========================  =================  =================
Figure                     Before the split   After the split
=========================  =================  =================
placed WNS / hold (ns)     0.018 / 0.008      0.018 / 0.008
placed cells, area (um2)   49,990, 8,538.2    49,990, 8,538.2
global route WNS (ns)      0.016              0.016
routed cells, area (um2)   53,178, 8,827.2    53,178, 8,827.2
router markers             0                  0
=========================  =================  =================

The floorplan check and its case, and the layout cases (broken scan chain,
unfilled row), pass on the new layout as before.
