Release 1.5 layouts r15a to r15f
================================

These layouts were built towards Release 1.5 with ECO A in the RTL. None
is signed off. Figures are from the flow's own logs and from ``make
cell-area``, ``make hold-buffers`` and ``scripts/vt_share.tcl``; setup and
hold are those of the ECO stage on sign-off's extraction.

Run r15a, the first layout of the folded RTL by the unchanged flow, is the
baseline: 4,416 hold buffers, 9,063.7 um2 of standard cells without fill
and spares. On Release 1.3 the hold buffers split into 2,352 on scan hops,
whose capture clock came 25 ps (median) after the launch clock at FF,
2,069 on port inputs, 212 between registers under different clock gates,
43 under the same gate and 57 on memory paths. The buffered paths kept a
median of 27 ps of hold at FF on sign-off's extraction, against the
10.5 ps that the routed layout needs.

Run r15b reordered the chains by clock leaf in the clock-tree stage. Shift
hops between leaves fell from 7,868 to 1,483 and scan-hop buffers to 366.
Its workload run on the final netlist failed, and equivalence showed the
netlist unequal to the RTL: the reorder had moved the input of the first
buffer behind the old last flip-flop, which also drove logic. The scan_out
port buffer now takes the new last flip-flop instead, and equivalence
passed on run r15d.

Run r15d added the recovery stage in two passes: LVT for SLVT cells with
40 ps of setup, the smallest size for cells with 40 ps, and removal of
hold buffers whose paths keep 10.5 ps at FF with a 1.5 ps guard. The
ECO stage's hold repair first added 880 buffers for one end at 9.9 ps,
because it also pads ends that meet the margin. With that padding off in
the ECO stage it added one. Run r15d reached 2,072 hold buffers and
8,879.4 um2, but the resized cells' new routes left -9.2 ps of setup and
27 slew misses for the ECO stage to repair.

Run r15e also turned the padding off at the clock-tree and global-route
stages: 2,106 hold buffers but 8,946.2 um2, so those stages keep it.

Run r15f planned the spares again (20 um pitch, one inverter and one
flip-flop a cluster, 102 clusters) and limited size recovery to cells with
up to four loads.

.. list-table::
   :header-rows: 1

   * - figure
     - Release 1.3 (r13h)
     - r15a
     - r15d
     - r15f
     - target
   * - hold buffers
     - 4,733
     - 4,416
     - 2,072
     - 2,272
     - 2,400
   * - area without fill and spares (um2)
     - 9,150.8
     - 9,063.7
     - 8,879.4
     - 8,901.1
     - 8,876
   * - SLVT share
     - 11.79%
     - not measured
     - not measured
     - 2.80%
     - 11.79%
   * - spares by count, without ties
     - 2.00%
     - not measured
     - 2.10%
     - 2.10%
     - 1 to 2%
   * - setup at SS / hold at FF (ps)
     - +12.2 / +11.5 (sign-off)
     - +22.3 / +11.8
     - +4.5 / +10.7
     - +7.4 / +11.5
     - 0 / +10

Not run on these layouts: sign-off, the power split (the workload's
activity needs a simulation of each netlist), the correlation checks, the
hand-off views, scan shift and unknowns after reset on the final netlists,
and the failing cases of the new area and hold-buffer checks.

The layouts that followed, r16a to r16l, and the candidate of Release 1.5
are in the run record *Release 1.5*.
