Lanes and outline
=================

Clock-gate inference changed the cell count that the choice of ``LANES``
rests on. Each bank of eight or more register bits with a shared enable now
has an ``ICGx4`` gate in place of its enable multiplexers, so the netlist
lost about 13,000 cells. The count is taken from synthesis with the gates,
which the requirements ask for, at the slow corner with the same constraints
(commit ef18d72 with the working tree of the first route for 16 lanes,
f347608 for 32).

=========  ===========================  ==========================
``LANES``  cells without clock gating   cells with clock gating
=========  ===========================  ==========================
16         56,055                       42,722
32         59,409                       46,250
=========  ===========================  ==========================

With clock gating, 32 lanes lie 3,750 cells from the 50,000 estimate and 16
lanes 7,278, so ``LANES`` is 32, the planned value, and re-rank takes 4
cycles per survivor.

Outline
-------

The outline of 265.5 x 177 um had been set for the netlist without clock
gates and placed the gated netlist at 43.3% of the L, below the floorplan
check's band. The placed area at 32 lanes set the outline again:

===============  ==============  ===========  =========  ============
Outline (um)     Cells and taps  Free area    On the L   Placed WNS
===============  ==============  ===========  =========  ============
261 x 174        8,752.8 um2     18,109.7     48.3%      +35 ps
256.5 x 171      8,809.5 um2     16,955.0     52.0%      +14 ps
===============  ==============  ===========  =========  ============

The 256.5 x 171 um outline, with its notch above x 128.25 um and y 85.5 um,
routed with no overflow and no router marker. Global route used 19.2% of
M2 to M7 and gave +7 ps of setup at SS and +6 ps of hold at FF on estimated
wires.

Not checked
-----------

The outline carries the area of this netlist. It is set once more at RTL
freeze and then fixed.
