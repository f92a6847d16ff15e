Path classes at 1.000 ns
========================

The Release 1.1 layout (run ``r11f``, commit 9251e76) was timed at SS with
its sign-off extraction and the functional constraints of this grade
(``clk`` at 1.000 ns, uncertainties, derates and port budgets in ns as
before), without a new layout. ``scripts/path_classes.tcl`` puts every
failing ``clk`` setup endpoint into the first class whose start and end
match, in the order of the table. It was run from a checkout of 9251e76
with the script and constraints of this grade, on the sign-off run's
``parasitics/SS.spef`` of the release run. 2,362 endpoints failed.

Depth counts the cells of the worst path that are neither buffers nor
inverters, fanout is the largest fanout on it, and skew is the capture
clock's arrival at the end less the launch clock's at the start, both with
the derates, before the pessimism of the common clock path is removed.

.. list-table::
   :header-rows: 1
   :widths: 17 8 9 7 7 8 44

   * - class
     - ends
     - worst (ps)
     - depth
     - fanout
     - skew (ps)
     - worst path and the endpoints
   * - ingress to broadcaster
     - 1,104
     - -131.5
     - 26
     - 57
     - -31.0
     - ``u_ingress.staged_slot`` and ``staged_complete`` through the 64-way bound lookup, the step compare and the round-robin pick into ``u_bcast.last_bound`` (1,024), ``pending`` (64) and ``out_bound`` (16)
   * - ingress to candidate queue
     - 1,001
     - -122.7
     - 26
     - 33
     - -34.0
     - ``u_ingress.beat`` through the four 64-way bound lookups, the compare, the packing of survivors and the push count into ``u_queue.entries`` (992), ``free``, ``write_ptr`` and ``head_valid``
   * - ingress to clock-gate enables
     - 80
     - -114.7
     - 24
     - 20
     - -63.7
     - the same start into the enables of the queue entries' clock gates, whose own clock arrives early
   * - ingress, other
     - 36
     - -121.1
     - 26
     - 20
     - -34.2
     - ``u_ingress.beat`` into the filtered and inactive counters, ``ready`` and ``init_room_q``
   * - memory reads
     - 10
     - -33.5
     - 13
     - 14
     - -5.9
     - node memory into ``u_insert.stage2_sib_dist`` (6), ID memory into the re-rank job pointer and count (4)
   * - sorter clock-gate enables
     - 4
     - -83.9
     - 19
     - 14
     - -70.0
     - ``u_sorter.fill_vid`` into the enables of the sorter's gates
   * - dot product
     - 94
     - -143.0
     - 23
     - 24
     - -35.4
     - ``u_dot.op_query`` through the 8 x 8 multiplier into ``product`` (44), the adder tree into ``group_sum`` and ``block_sum`` (30), the queue score (16) and the accumulator (4)
   * - insertion engine
     - 26
     - -125.2
     - 21
     - 22
     - -41.1
     - ``u_insert.stage2_leaf`` through the replay's compares into ``stage2_level2_dist`` and ``stage2_level2_leaf``
   * - re-rank
     - 4
     - -80.2
     - 18
     - 29
     - -36.8
     - ``u_rerank.lane`` into the read address ``araddr_q``
   * - output ports
     - 1
     - -30.1
     - 3
     - 15
     - 
     - core reset synchronizer into ``qry_ready``
   * - ``cand_ready``
     - 1
     - -7.3
     - 3
     - 33
     - 
     - core reset synchronizer into ``cand_ready``
   * - input ports
     - 1
     - -19.5
     - 4
     - 2
     - 
     - ``axi_rvalid`` into ``u_rerank.rready_q`` through the skid count

Cause and fix
-------------

Every class but the ports is logic that was mapped for 1.176 ns: the
Release 1.1 netlist was synthesized and repaired against that period, so
its paths stop just inside it, with 6.2% SLVT of the 25% allowed. The
first run of the flow at 1.000 ns (run ``r12a``), with no other change,
synthesized and repaired every class against the new period and met it
at sign-off (setup +19.3 ps at SS, hold +14.0 ps at FF). Synthesis took
6.5% SLVT there, and the release layout holds 6.1%, against 6.2% in
Release 1.1, so the new period was met by sizing and structure, not by
the SLVT allowance. No class needed logic restructured, placement changed
or pins moved, and the microarchitecture is that of Release 1.1.

The input port path from ``axi_rvalid`` was still among the worst
endpoints of run ``r12e`` (+25.1 ps on the flow's extraction), because
``axi_rvalid`` entered a two-bit sum ahead of the compare that sets
``rready_q``. The read-data skid now forms the next ``rready`` for both
values of the push, and ``axi_rvalid`` selects one at the last gate
(commit 527fff4). The reset paths to ``qry_ready`` and ``cand_ready`` met
without a change.

The memory read paths met with the leads of the flow as they stood. The
clock taps of the memories were changed for this grade all the same (run
record *Release 1.2*), because on run ``r12c`` the second ID memory was
clocked 53 ps after the registers' mean at SS where a lead of 50 ps was
planned.

After
-----

``make path-classes`` on the release layout (run ``r12g``) finds no
failing ``clk`` setup endpoint, and the sign-off run of the release gives
the figures of the run record *Release 1.2*.

.. list-table::
   :header-rows: 1

   * - layout
     - failing ``clk`` endpoints at 1.000 ns
     - worst setup, SS ``func``
   * - Release 1.1 (``r11f``), timed at 1.000 ns
     - 2,362
     - -143.0 ps
   * - ``r12a``, the flow at 1.000 ns
     - 0
     - +19.3 ps
   * - ``r12g``, the release
     - 0
     - see *Release 1.2*
