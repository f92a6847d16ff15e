Design review
=============

The plan was reviewed against the requirements before any design work, by
working concrete cases through it. A second reading of the plan and the
requirements added cases S1 to S4, and the mutant tests added S5. Each
case below failed on the plan as first written. The plan was changed as stated, and every case is covered by
a test or a run. Cases S6 and S7 were found later by testbench runs on
the RTL, which failed before the RTL was changed. The 1.0 GHz grade was reviewed
in the same way and added cases G1 to G5, and its sign-off run added G6.
The plan of functional ECO A was reviewed in the same way and added cases
E1 to E3, the plan of Release 1.5 cases P1 to P5, and the plan to complete
that release cases C1 to C5. The copies of case S7 were reviewed in the
same way and added cases V1 to V8.
Test names are the testbench's runs (``+test=NAME``).

.. list-table::
   :header-rows: 1
   :widths: 5 8 30 30 27

   * - case
     - severity
     - failing case
     - fix
     - covered by
   * - R1
     - high
     - A load to a busy slot held ``qry_ready`` low from a same-cycle lookup of ``qry_slot``, a path from input to output through a 64-way lookup with 81 ps left between the two 530 ps budgets.
     - One-beat holding register in the loader, ``qry_ready`` from a flip-flop.
     - Timing: no path from ``qry_slot`` or ``qry_valid`` to ``qry_ready``. Test ``lifecycle``: a load to a slot still draining, then to an idle slot in the next cycle.
   * - R2
     - high
     - A query with only shard-done records, or whose every read failed, sent no last result, so its slot never became idle and the next load to it blocked the query port.
     - Every query ends with exactly one last record, an empty one when nothing was scored.
     - Test ``errors``: done-only query, fill 1 with one failed read, fill 3 with every read failing, each followed by a reload. Slot-lifecycle model: deadlock check with fill 0.
   * - R3
     - high
     - Records sent in the first cycle after the last query beat reached the filter before the slot init, were dropped, and the init later cleared their done bit, so the query never completed.
     - The init enters the ordered queue in the cycle the filter marks the slot active, and the last beat is accepted in that cycle. Records are accepted from the next cycle.
     - Test ``lifecycle``: records in the first cycle after the last beat. Slot-lifecycle model with records allowed in any cycle after the load.
   * - R4
     - medium
     - On slot reuse the broadcaster kept the earlier query's last sent bound, so the new query's bounds were never sent, or a pending bound of the earlier query was sent for the new one.
     - The init resets the slot's last sent bound to 0xFFFF and clears its pending flag, completion clears the flag, and a slot is idle only with no message pending or presented.
     - Test ``lifecycle``: reuse with a looser second query, and ``bnd_ready`` held low across completion, drain and reload.
   * - R5
     - medium
     - Toggling ``ENABLE``, or an AHB reset alone followed by reprogramming, recopied ``SHARDS`` and ``VEC_BASE`` while slots were live.
     - The core copies only when every slot is idle, ``STATUS.CONFIG_TAKEN`` shows the copy, and each slot stores its ``SHARDS`` at init.
     - Test ``config``: changes across an ``ENABLE`` toggle with live slots, and an AHB reset alone in mid-traffic followed by reprogramming.
   * - R6
     - medium
     - With reset synchronizers that assert synchronously, registered ready and valid outputs kept their values for three edges after the reset pin fell, so beats were accepted and lost and ``axi_arvalid`` was high under reset.
     - Reset synchronizers assert asynchronously and gate every handshake output.
     - Test ``resets``: each reset in every phase of traffic, assertions that no handshake completes under reset and that ``axi_arvalid`` is low while ``rst_n`` is low, an AHB write in its address phase as ``hresetn`` falls.
   * - R7
     - medium
     - Error events crossing as toggles were missed for two events two cycles apart, and a reset of one domain alone made a spurious count.
     - Sticky error levels in ``clk``, two-flop synchronizers, write-one-to-clear over the status transfer. Counts stay in ``clk``.
     - Test ``errors``: duplicate done records in consecutive operations at many ``hclk`` phases, one read with four error beats, an error followed by a reset of each domain alone.
   * - R8
     - medium
     - ``LANES`` = 24 cannot split a 32-byte beat, and at 16 the query-vector row was unknown in the second cycle of a beat.
     - ``LANES`` is 16 or 32 only, checked at elaboration, and at 16 the row is held in a register.
     - Elaboration with 24 fails. Workload runs at 16 and 32 lanes give 8 and 4 cycles per survivor.
   * - R9
     - medium
     - With 16 outstanding reads, a fabric latency above about 60 cycles gave 6.5 cycles per survivor at 32 lanes.
     - Up to 32 outstanding reads, and the specification states the latency of 120 cycles up to which the rate holds.
     - Test ``workload`` with AXI latencies of 64, 100 and 120 cycles.
   * - R10
     - medium
     - The first outline of 240 x 160 um gave 52% only with halos under 1.6 um.
     - Halos are stated and the first outline, 249 x 166 um, follows from the cell-area estimate.
     - First synthesis area, and the floorplan check's utilization on the first placement.
   * - R11
     - medium
     - The stock don't-use list bars scan flip-flops and clock-gate cells, so full scan would need a multiplexer per flip-flop.
     - The kit set-up starts from the kit's libraries and keeps ``SDFH`` and ``ICG`` cells.
     - First scan netlist: scan flip-flops and clock gates present, count and area recorded.
   * - S1
     - high
     - The first AHB access after ``hresetn`` rises was acknowledged with OKAY while the register file was still held in reset by its synchronizer, and a write was lost. Holding ``ahb_hreadyout`` low does not help, since the address phase is missed.
     - A small front end, reset by ``hresetn`` directly (its release is synchronous), captures the address phase and holds the data phase with wait states until the registers leave reset.
     - Test ``resets``: a write in the first cycle after ``hresetn`` rises, read back.
   * - S2
     - high
     - After ``ENABLE`` was cleared, ``SHARDS`` changed and ``ENABLE`` set again, a new query was loaded on the old copy, because only a clear enable stopped loads, and waited for shards that never came. The copy then waited for that slot forever.
     - After each rise of the synchronized enable, no first beat of a new query is accepted until the copy has been taken.
     - Test ``config``. Slot-lifecycle model with a ``SHARDS`` change across an enable toggle.
   * - S3
     - high
     - A candidate queued behind the last shard-done of its query (later lane of the same beat, or any record accepted before the slot became inactive) was inserted after completion and could replace a survivor whose vector was then read.
     - The engine drops and counts every record of a slot whose done count has reached its ``SHARDS``, until the next init.
     - Test ``lifecycle``: shard-done in lane 0 and a better candidate for the same slot in lane 1. Slot-lifecycle model with the rule switched off fails.
   * - S4
     - medium
     - Re-rank ID reads took whole insertion slots: at 32 lanes, four reads every 128 cycles left 60 of 64 slots, 2.13 cycles per insertion against a limit of 2.02.
     - The two ID macros are addressed separately. An insertion uses only the macro of its leaf, and re-rank reads use the other, with a bubble only after eight cycles of waiting. Case S7 added copies of the last ID words written.
     - Test ``workload`` and the re-rank-alongside-insertion measurement of cycles per insertion. Insertion-pipeline model.
   * - S5
     - medium
     - The interface gave no time after which a slot's bound messages must stop, so a broadcaster that sent one more bound after the completion could not be told from a correct one at the ports, and shards could prune on the bound of a finished query.
     - The interface now states that every bound message of a query is first presented no later than its completion, at most a stated number of cycles after the acceptance of the beat that carries its last shard-done record, counted from what the ports show.
     - Test ``lifecycle``, with ``bnd_ready`` released at 16 offsets around a completion; the broadcaster with an extra message (``tests/cases/bound_after_completion.sed``) fails it.
   * - S6
     - high
     - ``hresetn`` fell while the synchronized enable was high and the core waited for its last busy slot to go idle before taking its configuration copy. The registers return to their reset values in the ``hclk`` edge that clears ``ENABLE``, two ``clk`` cycles before the synchronized enable falls (up to four in silicon). A slot that went idle in that window made the core copy the reset values, or a mix of old and reset bits, and a first beat was accepted on the copy, so the query ran on ``SHARDS`` 1 and vector base 0. A pulse of ``ENABLE`` shorter than the synchronizer, followed at once by new settings, did the same with the new values.
     - A copy is put in force only once the synchronized enable has stayed high for four ``clk`` cycles after it. A copy of values changed by the reset, or by a write that follows the clear of ``ENABLE``, is then dropped and taken again at the next rise.
     - Test ``enable``: an AHB reset at 14 offsets from the release of the busy slot, and 36 ``ENABLE`` pulses of one to three ``hclk`` cycles, 12 of them with ``hclk`` at 1.0 ns. On the RTL before the change it failed at offset 4 and at pulse 25.
   * - S7
     - high
     - Found later by a testbench measurement on the RTL. Accepted candidates whose worst leaf stays in one ID macro (leaf 5 replaced again and again, or leaves 5 and 13 in turn) keep that macro busy in both cycles of every insertion, so each survivor ID word on it waited eight cycles and then cost a bubble: 2.140 cycles per insertion at 32 lanes and 2.068 at 16 lanes against 2.02.
     - The ID store keeps copies of the four different ID words written last. An insertion whose word has a copy reads the copy and leaves the macro to the re-rank, so insertions that keep to at most four words lose no slot after each word's first read.
     - ``workload``: figures ``cycles_per_insert_one_leaf`` and ``cycles_per_insert_two_leaves`` at 32 lanes and in ``make bench-lanes16``, each failing the run above 2.02.
   * - G1
     - high
     - With ``hclk`` at exactly four ``clk`` periods, the repeated shard-done records of the ``errors`` run land in only 4 of its 16 ``hclk`` phase bins, and the run gives up after 200 tries.
     - The ``errors`` run alone sets ``hclk`` to 4.02 ns, since asynchronous clocks never keep an exact ratio. The other runs keep 4.0 ns, and timing is judged at 4.0 ns.
     - Sign-off bench at 1.000 ns: the ``errors`` run reaches all 16 bins in 62 tries (run record *Release 1.2*).
   * - G2
     - high
     - Timed at 1.000 ns on its sign-off extraction, the Release 1.1 layout fails 2,362 ``clk`` endpoints, most of them on the ingress step into the broadcaster (1,104, -131.5 ps) and the candidate queue (1,001, -122.7 ps), and the worst in the dot product (-143.0 ps). The interface fixes the ingress step at one cycle.
     - Classes taken from the sign-off extraction and closed in the existing stages. Synthesis and repair at the new period closed every class, with no logic restructured.
     - Run record *Path classes at 1.000 ns*, and the release sign-off run, which finds no failing endpoint.
   * - G3
     - medium
     - Port paths that clock skew cannot help: ``qry_ready`` from the core reset synchronizer (-30.1 ps), ``axi_rvalid`` into the read-ready register (-19.5 ps) and ``cand_ready`` (-7.3 ps). The port registers stay near the mean clock arrival, and the ready outputs must still fall with the reset.
     - ``axi_rvalid`` enters the read-ready logic at its last gate. The reset paths to the ready outputs met at 1.000 ns without a change.
     - Sign-off port timing at 1.000 ns, and the ``resets`` runs.
   * - G4
     - medium
     - With the Release 1.1 clock leads, the node memory's read into the sibling distance misses by 33.5 ps and an ID memory's read into the re-rank job pointer by 30.8 ps, on a derated access from typical-only views. The second ID memory was clocked 44 ps after the registers' mean, not ahead of it.
     - A lead for each memory within the window in which its paths in and out keep 50 ps of setup at SS, for the typical-only views, and 10 ps of hold at FF, taken from tree taps whose arrival counts their wire. The taps ask for 160 ps for the node memory and 90 ps for the others, since routed taps land later than the clock-tree stage estimates. Memory paths are marked as estimates.
     - ``make memory-leads``, which fails on a lead outside its window, and the sign-off slack at SS on the memory paths (run record *Release 1.3*).
   * - G5
     - medium
     - A fallback that signs off at a slower period while the 1.0 GHz miss stays pending leaves a pending row under which nothing fails, which must be removed.
     - A miss that three different attempts leave open stays listed with its best figure and cause, and the release goes on from the best 1.000 ns layout, not signed off.
     - The release run's verdict and the pending lists.
   * - G6
     - high
     - At 1.000 ns the ``errors`` run's stream of 60 inactive beats lasts 60 ns and ends before its ``ERR_CLEAR`` write, with four or five wait states, and the seven ``hclk`` cycles around it are over, in 15 of its 30 tries. The run fails on its own check of its stimulus.
     - None in the design, since the interface fixes one beat a cycle and the transfer's wait states. The testbench's stream lasts 20 ``hclk`` cycles at the run's two periods, after 8 beats, with the same check. The rest of the testbench was read for other ``clk`` counts held against ``hclk`` times, and none was short (document *Netlist checks*, section Testbench at 1.000 ns).
     - The ``errors`` run at 1.000 ns on the RTL and both netlists in the Release 1.3 sign-off run, coverage and mutants at 1.000 ns, and the Release 1.2 testbench failing 15 of 30 tries as the check's failing input (run record *Release 1.3*).
   * - E1
     - high
     - ``axi_arprot[1]`` must go high, but every spare tie cell is a tie-low, the released tie cells drive other constant ports, and the ECO procedure moves instance pins, never a port. The register slave's spare clusters lie about 60 um from the AXI pins.
     - A spare inverter whose input stays on its cluster's tie-low net drives the port, from the cluster nearest the AXI pins (``spare_b062``, 11 um from the port's buffer). The released netlist was read first: the port has an output buffer of its own (``_081828_``), whose input shares the tie net ``net7595`` with the buffers of ``axi_arsize[1]`` and ``axi_arprot[2]``. The edit moves that buffer's input to the inverter, so no port moves and the procedure needs no port move.
     - The ECO's list of reconnected pins and its log line on the port's buffer, the sign-off run's structure and equivalence checks, and ``axi_arprot`` checked as 0b010 in every request by the patched testbench on the changed netlists (run record *Release 1.4*).
   * - E2
     - medium
     - The DRC deck checks a fifth of the die's 10 um windows, and on the spare-cell trial no draw held the whole edit, so ``SIGNOFF PASS`` alone does not show the new metal checked.
     - Further draws with other seeds until every window over a reconnected cell or net, or over a wire that the router changed elsewhere, has been checked by a passed draw. The seeds are named in the make file and each window is listed against its draws.
     - ``make eco-a-drc`` with ``eco/drc_windows.py``, its failing case ``make eco-a-drc-case``, and the window table in the run record *Release 1.4*.
   * - E3
     - low
     - The released spare-cell map counts a cell as spare by its name, so it would still report the spares that the edit used, and changing its script reruns the released finish stage.
     - The ECO file counts used and remaining spares by type and leg from its own list of reconnected pins (``reports/eco_spares.txt``). The released script is unchanged.
     - The ECO's spare report in the run record *Release 1.4*.
   * - P1
     - high
     - Once the ECO A change is in the RTL and testbench, CI's ECO A stage applies both patches again, which fails, and stops before the flow, equivalence and scan stages; ``make signoff`` reached the ECO A edit, whose nets name Release 1.3's drivers, and its configuration froze against the new layout.
     - The ECO A targets, configuration, edit and patches leave the main line and stay at the Release 1.4 commit, which builds Release 1.4; the ECO procedure stays, tried by ``make spare-eco-trial`` on the new layout.
     - CI on the fold-back commit (fface47, 9 of 9 stages), and the spare-cell ECO trial in the Release 1.5 sign-off run (run record *Release 1.5*).
   * - P2
     - high
     - Taking the 4.5 ps between the 15 ps hold repair on estimates and the 10.5 ps repair on extraction as excess: extracted hold fell up to 7.7 ps below the estimate on earlier layouts, and each time the ECO stage added about 1,500 buffers.
     - The 15 ps repair on estimates stays; a hold buffer is removed on the routed layout only where its path keeps 10.5 ps at FF on sign-off's extraction, plus a guard; the target is met from the classes of the measurement.
     - ``make hold-buffers`` before (Release 1.3, 4,733) and after (1,461 on the release layout), by class, and hold at FF in both modes in the release run (run record *Release 1.5*).
   * - P3
     - high
     - Recovery timed on the layout tool's own extraction, which read -1.4 ps of setup where sign-off read +12.2 ps on Release 1.3, has no setup room and can leave hold just above 10 ps at sign-off; the same SLVT cells are a larger share of fewer cells.
     - Recovery is timed on sign-off's extraction, made by the flow's own script; the gap was measured at its cause (the layout tool's engine reads 8.3% more capacitance); SLVT cells with setup to spare go to LVT.
     - ``make extraction-gap``, and the SLVT share and hold at FF of the release run (run record *Release 1.5*).
   * - P4
     - high
     - With the spares at 1.93% of Release 1.3's cell area, a smaller design puts them above 2% by count or area.
     - The area target leaves out fill and spares, and the spare plan is set again from the release's cell count and area, at about 1.6% to 1.9%.
     - ``make cell-area`` with the spares' share against 1% and 2%, and the spare map of the release layout (run record *Release 1.5*).
   * - P5
     - medium
     - Stitching the chains after the clock tree leaves CI's placed netlist without chains, so the scan stages fail, and one length rule cannot hold with the ``hclk`` chain far shorter than the ``clk`` chains.
     - The chains stay stitched at placement; each ``clk`` chain is reordered by clock leaf over its own flip-flops in the clock-tree stage, before hold repair; the ``hclk`` chain keeps its order.
     - CI's scan stages, scan shift on the final netlist in the release run, and the chain lengths in the floorplan check.
   * - C1
     - high
     - A clock lead on input-capture registers moves the hold need onto the paths they launch: the query words are written straight into the query-vector memories, whose inputs kept about 22 ps at FF, and the AXI skid reaches the lanes through one multiplexer.
     - Each led gate is bound by the hold at FF, less the margin, of the paths its bank launches; the query words lead only with the query-vector memories led as much; the skid stays out.
     - The lead runs r16b to r16j, with hold buffers by class with and without the lead on one placement (run record *Release 1.5*); the lead is not in the release.
   * - C2
     - high
     - Handshake registers that take a port input and drive an output move their early clock-to-output by the whole lead, and a chain that ends on a led leaf does the same at ``scan_out``.
     - A bank with a register that reaches a functional output keeps its clock, and the scan reorder puts the led leaves at the head of each chain.
     - The clock-tree stage's lines on the lead runs (81 led leaves at the chain heads on r16b); output hold in both modes and the hand-off comparison of the release run, which has no lead.
   * - C3
     - high
     - A lead sized at FF grows 1.6 to 2 times at SS and can break sign-off's 50 ps bound on port registers around the mean.
     - Leads of at most 30 ps asked, bound by the banks' own paths, on banks that lay 22 to 33 ps after the mean at FF; no register is listed as an offset.
     - ``make port-leads`` and the port-register figure of the release run.
   * - C4
     - high
     - A gated bank hung on an early tap loses its enable, and leading the gate costs its enable and the bank's inputs setup at SS.
     - The lead is taken at the clock gates, bound by the setup at SS into the bank and the gate's enable, less the guard band, over the lead's growth.
     - Setup at SS on the lead runs, and equivalence and the locked bench on the release netlist.
   * - C5
     - medium
     - The led registers move the mean arrival that every port budget counts from, and on ``hclk`` most sinks capture inputs.
     - Every port is timed again in both modes by the sign-off run; ``hclk`` is left out.
     - Port timing in both modes in the release run.
   * - V1
     - high
     - Queries that fill their trees in step, one record per slot in turn, write the same leaf of every slot in one round and leaf bit 2 keeps four rounds on one macro. Five or more such queries move among more words of that macro than there are copies, so the copies miss and each survivor read on it costs a bubble: sixteen neighbouring slots filling in step gave 2.122 cycles per insertion at 32 lanes on the RTL with the copies and without the exchange below.
     - The macro of a word is leaf bit 2 exchanged on slots of odd parity, so queries on neighbouring slots write different macros in each round. Queries whose slot numbers share a parity still can, and the specification says so.
     - ``workload``: figure ``cycles_per_insert_fill_in_step`` (sixteen neighbouring slots) at 32 lanes and in ``make bench-lanes16``, failing the run above 2.02. With the copies turned off for reads, the one-leaf and two-leaf figures read 2.131 and fail.
   * - V2
     - medium
     - The pipeline model had no copies, so the new bypass was not model-checked.
     - The model has two copies with the same replacement order, covers for an engine read from a copy beside a re-rank read and for a replaced copy, and broken targets for a write that misses its copy, a copy matched without its macro and an evicted copy that keeps its data.
     - ``make model`` and its broken targets (document *Protocol models*).
   * - V3
     - low
     - The interface's rule for a stop named the operations around the stop too loosely, and could be read as the last four writes rather than the last four different words.
     - The rule gives a necessary condition: at least three candidates taken back to back and accepted into one ID memory, each in a word not among the four different words written last.
     - Reading of the interface against the specification.
   * - V4
     - low
     - The claim that only a copy of every reachable word removes the bubbles held only for a stream chosen against the copies.
     - The specification says that for any number of copies a stream over more words of one macro than there are copies can miss them on every insertion.
     - Reading of the specification.
   * - V5
     - low
     - From a random start state two copies could hold one word with different data.
     - A core reset clears every copy, as the specification states.
     - Unknowns after reset on the netlists and the random-start gate-level runs of sign-off.
   * - V6
     - low
     - The lookup of the copies lies on the cycle-1 path from the node macro to the ID macros' address and enable, which had no budget.
     - The path is named in the specification's timing section and timed by sign-off; the ID macros keep their 50 ps memory margin.
     - Memory leads at SS and setup at SS in the sign-off run.
   * - V7
     - low
     - Four copies add about 560 flip-flops and their multiplexer, which the area target does not allow for.
     - The area is measured on the layout and the target kept; the run record gives the figure and the miss.
     - ``make cell-area`` on the release layout.
   * - V8
     - low
     - At a fabric latency of 120 cycles the re-rank has 8 cycles of slack, so a late ID word would idle the lanes.
     - The re-rank holds two ID words and reads the next as soon as the current one is taken, 16 cycles ahead at 32 lanes, as the specification now states.
     - ``workload``: ``rerank_cycles_per_survivor_l120``, and the insertion figures at ``+rerank_latency=120``.
