Adour-TKA specification
=======================

Adour-TKA is the top-k merge and re-rank aggregator of the vector-search
NIC. Shards return partial candidate lists for up to 64 live queries, out
of order. The block keeps the best 32 candidates of each query by
approximate distance, sends the current cutoff of each query back to the
shards so that they can stop early, and once every shard of a query has
reported, fetches the full vectors of the 32 survivors over AXI4, scores
them against the query vector and returns the best 16 by exact score.

It is one flat level named ``tka`` with top module ``tka_top``,
implemented on ASAP7 at 1.0 GHz, with about 50,000 standard-cell instances
and seven SRAM macros in an L-shaped outline. The ports, formats, registers
and resets seen from outside are specified in the document *Interface*,
which is part of this specification.

Requirements
------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - item
     - requirement
   * - ingress
     - 256-bit valid/ready, four candidates a beat, one beat per cycle; candidates not better than their query's bound are dropped
   * - insertion
     - 64 query contexts, each a 32-leaf replacement tournament tree; one insertion per two cycles, same query back to back included
   * - bound broadcast
     - 64-bit valid/ready toward the transmit path when a bound improves by the programmed step
   * - re-rank
     - AXI4 read master with 256-bit data; ``LANES`` INT8 dot-product lanes, 32 planned and 16 to 32 accepted; 128/``LANES`` cycles per survivor
   * - results
     - best 16 by exact score on 64-bit valid/ready
   * - registers
     - 32-bit AHB-Lite on ``hclk``
   * - core clock
     - 1.0 GHz (1.000 ns) at SS, 0.63 V, 100 C with OCV; uncertainty 35 ps setup and 8 ps hold; hold also met at FF. The 850 MHz grade (1.176 ns) is Release 1.1, with the same pins, outline and cycle timing
   * - register clock
     - 250 MHz (4.0 ns), asynchronous to the core; 120 ps setup uncertainty
   * - modes
     - functional and scan shift (100 MHz); full scan and clock gating
   * - port budgets
     - west 470 ps each way; query and results 530 ps; AXI4 640 ps; AHB-Lite 1.6 ns
   * - floorplan
     - L shape with a 3:2 bounding box, the northeast quarter taken by the packet buffer; no pins on the north, east or notch edges; starting utilization 52%; signals on M1 to M7, power on M8 and M9
   * - Vt mix
     - SLVT at most 25% of instances, LVT unrestricted
   * - static IR drop
     - at most 3% per rail, with each 256x128 macro at 3 mW and each 64x256 macro at 2 mW
   * - correlation
     - pre-route per-layer R and C within 5% of extraction (median over routed nets); global-route slack with the guard band removed within 45 ps of extracted slack on the 200 worst setup endpoints

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - module
     - function
   * - ``tka_ingress``
     - Registers each beat, looks up the four records' slots in the bound table (64 x 16 flip-flops, four read ports) and the active bits, drops what the filter rejects, and packs survivors into the candidate queue in lane order, behind a slot init of the same cycle.
   * - ``tka_cand_queue``
     - Ordered queue of 16 operations, up to five writes and one read a cycle.
   * - ``tka_insert``
     - Issues one operation every two cycles (insert, shard done, candidate and shard done, slot init), replays the tree, forwards the row to a same-slot successor, drops records of completed queries.
   * - ``tka_vid_store``
     - Read-modify-write of one 32-bit vector ID per insertion, and survivor ID reads for re-rank, on two independently addressed macros, with copies of the four ID words written last.
   * - ``tka_bound_bcast``
     - Last sent bound and a pending flag per slot, round-robin send on the bound port.
   * - ``tka_qload``
     - One-beat holding register, slot lifecycle (busy and idle), configuration copy, slot init.
   * - ``tka_qvec_store``
     - Query vectors in two macros, lane reads against load writes.
   * - ``tka_rerank``
     - Queue of completed slots, survivor ID reads, AXI4 read requests, tracking of up to 32 outstanding reads, two-beat skid.
   * - ``tka_dot``
     - ``LANES`` INT8 multipliers, adder tree and accumulator, one score per 128/``LANES`` cycles.
   * - ``tka_sorter``
     - Best 16 of up to 32 scores, two buffers, result port, one empty record for a query with no score.
   * - ``tka_regs``
     - AHB-Lite slave with its front end, configuration, status and interrupt.
   * - ``tka_sync``, ``tka_reset_sync``, ``tka_cdc_handshake``
     - Two-flop synchronizers, reset synchronizers, request and acknowledge transfer of status words.
   * - ``tka_sram_64x256``, ``tka_sram_256x128``
     - Wrappers of the macros.

``LANES`` is 16 or 32. A 32-byte AXI beat must split into whole lane
groups, and elaboration fails on any other value. It is set from the first
synthesis to bring the instance count nearest 50,000 (see the run record
*First synthesis*).

Memories
--------

Every macro is single ported, without a write mask, so every partial update
is a read followed by a write. Read data is valid only in the cycle after a
read, and a write returns the old word.

.. list-table::
   :header-rows: 1
   :widths: 10 20 14 56

   * - count
     - macro
     - rows x bits
     - contents
   * - 2
     - ``fakeram7_64x256``
     - 64 x 256
     - leaf distances, row = slot; ``u_dist0`` holds leaves 0 to 15 and ``u_dist1`` leaves 16 to 31, 16 bits each
   * - 1
     - ``fakeram7_64x256``
     - 64 x 256
     - ``u_node``: 31 winner indices of 5 bits, fill count (6 bits), done count (7), stored ``SHARDS`` (7) and the shard-done bitmap (64), row = slot; 239 of 256 bits used
   * - 2
     - ``fakeram_256x128``
     - 256 x 128
     - vector IDs, address = slot x 4 + leaf[4:3]; ``u_mem0`` holds the leaves whose leaf[2] equals the parity of the slot number and ``u_mem1`` the others, four IDs a word in lane leaf[1:0]
   * - 2
     - ``fakeram_256x128``
     - 256 x 128
     - query vectors, address = slot x 4 + beat; ``u_mem0`` holds bits 127:0 of the beat and ``u_mem1`` bits 255:128

The kit ships no usable simulation model for either macro, so the project
keeps its own, with write-over semantics and read-before-write.

Insertion engine
----------------

Tree
~~~~

Each slot's tree keeps the worst leaf at every node. A node's winner is the
leaf of its two children with the larger distance, and between equal
distances the leaf of the lower index. The root is therefore the worst leaf
of the slot, the lowest of the worst if several are equal. An empty leaf
holds 0xFFFF, which no candidate reaches, so while the slot is filling the
root is the lowest empty leaf and candidates fill leaves in index order.
A candidate is accepted when its distance is below the root's. It replaces
the root leaf, its vector ID is written into that leaf's ID lane, the fill
count rises while below 32, and the path from the leaf to the root is
replayed. The slot's bound is 0xFFFF until the fill count is 32, and the
root's distance after that.

Pipeline
~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - cycle
     - step
   * - 0
     - row address presented to the three tree macros
   * - 1
     - row taken from the macros or from the forward register; the candidate compared with the root; the five sibling winners on the root leaf's path looked up; levels 1 and 2 of the replay; the root leaf's ID word address presented to its ID macro, unless the word has a copy
   * - 2
     - replay levels 3 to 5 into the forward register, new bound registered, ID word (from the macro or its copy) merged and presented for write
   * - 3
     - row written back to the three tree macros; bound and completion sent toward the broadcaster and the filter; completion to the re-rank controller
   * - 4
     - bound in the first register stage at the notch corner
   * - 5
     - bound written into the filter's table, five cycles after the row read

A cycle is the period in which inputs are presented, and a macro or
register takes them at its end. Operations start every two cycles, so tree
reads fall on even cycles and tree writes on odd ones. The next operation
reads in cycle 2 of the previous one, before its write, so a successor on
the same slot takes the forward register in place of the macro data. Only
the immediately preceding operation can be in flight, so there is one
forwarding source. The sibling winners depend only on the row, so they are
looked up in parallel in cycle 1, and the replay is a chain of five
compares of (distance, index) pairs over cycles 1 and 2. The chain's last
distance is the new bound, so no lookup follows it.

A slot init writes the empty row (every leaf 0xFFFF, each node's winner the
lowest leaf of its subtree, fill and done counts zero, the slot's
``SHARDS`` copy, bitmap zero) and loads the forward register. A shard-done
sets the shard's bit and raises the done count. A repeated shard or one at
or above the stored ``SHARDS`` is counted and ignored. When the done count
reaches the stored ``SHARDS``, the completion leaves in cycle 3 with the
fill count. An operation on a row whose done count already equals its
``SHARDS`` is a late record: it is dropped whole, the candidate of a
candidate-and-done record included, and counted, and changes neither the
row, nor an ID, nor the bound. A bound message is made only by an
operation that lowers the bound. The ID word is read in cycle 1 for every
candidate and written in cycle 2 only for an accepted one. This holds for records that passed the
filter before the completion made the slot inactive, including one queued
behind the last shard-done in the same beat.

Vector ID store
~~~~~~~~~~~~~~~

An insertion reads the ID word of the root leaf in cycle 1 and writes it
back in cycle 2, both on the one macro that holds that leaf. The two ID
macros are addressed separately, so the other macro is free in both
cycles. The macro of a word is leaf bit 2 exchanged on slots of odd
parity, so queries with neighbouring slot numbers that fill their leaves
in step write different macros.

The store also keeps copies of the four different ID words that the
engine wrote last, each with its macro and address. Every engine write
goes to its macro and to a copy, which is the word's own copy if it has
one and otherwise the copy written longest ago. An engine read of a word
that has a copy takes the copy and leaves the macro free in cycle 1. The
macros therefore always hold the current words, and a copy is never
written back. A core reset clears every copy.

A re-rank ID read is granted in any cycle in which the engine does not use
its macro, and a read that has been refused in eight cycles running makes
the engine skip one operation slot (a bubble), which frees both macros, so
no read waits more than ten cycles. Survivor reads of a query start from
cycle 3 of its completing operation, after that operation's ID write. A
query's survivors are leaves 0 to fill - 1, in at most eight words, read
in leaf order. The re-rank holds two words, so the next word is read as
soon as the current one is taken, 16 cycles before its first ID is needed
at 32 lanes.

With accepted candidates always waiting, a re-rank of 32 survivors needs
eight ID reads every 128 cycles at 32 lanes and every 256 cycles at 16
lanes, four of them on each macro. An insertion whose word has a copy
leaves its macro free in cycle 1, and one into the other macro leaves it
free for two cycles. A bubble therefore needs at least three insertions in
a row into one macro, each into a word without a copy. A word keeps its
copy until four other words have been written after it, so insertions
that keep to at most four words read each of them from its macro at most
once, and after that lose no operation slot to the re-rank. This covers
one leaf replaced again and again, leaves of one macro in turn as long as
they lie in at most four words, and one leaf in each of up to four
queries.

Insertions that keep to one macro and move among more than four of its
words miss the copies on every insertion and keep that macro busy in
every cycle. Five or more queries whose slot numbers have the same parity
give such a stream when they take candidates in turn, each replacing one
leaf, and when they step through their leaves in step. Each survivor read
on that macro then costs a bubble, which at 32 lanes gives 128/60 = 2.13
cycles per insertion and at 16 lanes 256/124 = 2.06. This cannot be
mended within the two ID macros. An insertion into a word without a copy
must read the word and write it back, because a macro has neither a
second port nor a write mask, so such a stream fills both cycles of every
operation slot on its macro and leaves none for the survivor reads there.
A copy spares the read only for a word written since the copy was made,
and a stream can move over more words of one macro than any number of
copies holds, up to the macro's 256. The requirement of one insertion per
two cycles is therefore not met while the re-rank reads survivors beside
such a stream. By the bubble rule the engine loses at most two cycles in
eleven.

Throughput
~~~~~~~~~~

The engine runs one operation per two cycles, and survivor ID reads take
no operation slot from it except in the streams that section `Vector ID
store`_ names. The filter passes at most
four records a cycle into a queue of 16. ``cand_ready`` falls when the
queue cannot take the records of the beats in flight, so a stream in which
most candidates are filtered keeps one beat per cycle, and a stream of
accepted candidates runs at the engine's rate.

Bound path
~~~~~~~~~~

A new bound leaves the engine in cycle 3 from a flip-flop, passes two
register stages on its way around the notch corner to the west edge, and
is written into the filter's table at the end of cycle 5. The requirement
allows six cycles. A record judged against a bound that is a few cycles old
can only be let through when the tree would reject it, because bounds only
fall while a slot is active. The tree compares again, so a stale bound
never changes the result.

Broadcaster
~~~~~~~~~~~

The broadcaster holds a 16-bit value and a pending flag per slot. Without a
pending message the value is the last bound sent. A new bound that is at
least ``STEP`` below it is stored and made pending. A pending value is
replaced by each newer bound. Pending slots are sent round robin through a
registered output. Completion clears the flag, and a slot init sets the
value to 0xFFFF and clears the flag. A message on the port is never
withdrawn.

Query load and slot lifecycle
-----------------------------

A slot is busy from the first beat of its load until its last result record
is accepted. It is idle when it is not busy, not active, and no bound
message for it is pending or presented. The first beat of a query is
accepted at the port only while a configuration copy is in force, and the
copy is not retaken while a query is partly loaded, so a query always runs
on the copy under which its first beat was accepted. The first beat leaves
the holding register when the slot is idle. The last beat leaves it in the
same cycle as the slot init, which marks the slot active with bound 0xFFFF
and enters the queue ahead of the records of the same cycle. An init also
waits until the queue can take it beside the records of a beat already
accepted. The slot stays active until the staged completion reaches the
filter. The bound and the completion reach the filter's table and the
broadcaster through the same register stages, so an init of the slot finds
neither still on its way.

The slot-lifecycle model showed two hangs that these rules remove: a first
beat held across an ``ENABLE`` toggle that ran on the new ``SHARDS`` value,
and a reload whose init was overtaken by the completion of the slot's
previous query.

``qry_ready`` comes from a flip-flop, and no path runs from ``qry_slot`` or
``qry_valid`` to it, because a same-cycle slot lookup would leave 81 ps
between the two 530 ps budgets.

Re-rank
-------

Completed slots queue in completion order. For each, the controller reads
the survivor IDs, issues one read per survivor and tracks up to 32
outstanding reads. Each returning beat waits in a two-entry skid while the
matching query-vector row is read, and both meet at the dot-product array.
At 16 lanes a beat takes two cycles and the row is held in a register for
the second. The controller issues the next slot's reads while data of the
current slot still returns.

Thirty-two outstanding reads of four beats cover 128 cycles of data, so a
fabric latency of up to 120 cycles from request to first beat keeps the
array busy at 128/``LANES`` cycles per survivor. A query-vector load that
has waited eight cycles takes the store's port by holding ``axi_rready``
low for one cycle, so loads and re-rank each progress.

The sorter keeps the best 16 of a query by score, with ties to the smaller
vector ID, in one buffer while the other drains on the result port. Scores
lie within plus or minus 2\ :sup:`21` (128 products of at most
2\ :sup:`14`), so 23 bits hold them.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - setup / hold uncertainty
     - domain
   * - ``clk``
     - 1.000 ns
     - 35 / 8 ps
     - everything but the register slave
   * - ``hclk``
     - 4.0 ns
     - 120 / 8 ps
     - register slave, its front end and ``irq``

The clocks are asynchronous. Crossings are the enable synchronizer, the
configuration copy (held data qualified by the synchronized enable), the
status and error levels, each domain's reset as seen by the other, and the
status word transfer (four-phase request and acknowledge with held
payloads). Each is bounded in the constraints by a maximum delay of one
``clk`` period, with clock latency ignored, and has no hold check.

Each reset synchronizer asserts asynchronously and releases after two
edges, from two ``DFFASRHQNx1`` flip-flops that are kept out of the scan
chains. Every other flip-flop has a synchronous reset, since no ASAP7 scan
flip-flop has an asynchronous one. The handshake outputs are gated by the
synchronizer output, so they drop as the reset asserts. What each reset
does alone and its minimum length are given in *Interface*, section
Resets.

Clock gates are not instantiated in the RTL. Synthesis infers one
``ICGx4_ASAP7_75t_L`` for each enable that loads a bank of 8 or more
flip-flops, and its test enable is joined to ``scan_en`` when the scan
flip-flops are swapped in. The RTL therefore holds no clock-gate wrapper.

In ``func`` mode ``scan_en`` and ``test_mode`` are 0. In ``shift`` mode both
are 1 and both clocks run at 100 MHz. ``test_mode`` bypasses the reset
synchronizers, and ``scan_en`` opens the clock gates. Sixteen chains are
stitched by location after the first global placement, each within one
clock domain and balanced in length, with the reset synchronizers outside
them.

Floorplan
---------

The die is an L of six vertices in a 3:2 bounding box, the northeast
quarter belonging to the packet buffer. Utilization is standard-cell area,
taps included, over the core area of the L less the macros and their halos.
Halos are 6 um on a macro's pin edge and 2 um on the others.

.. list-table::
   :header-rows: 1

   * - item
     - area (um\ :sup:`2`)
   * - three ``fakeram7_64x256`` with halos, (33.25 + 8) x (46.8 + 4) each
     - 6,287
   * - four ``fakeram_256x128`` with halos, (16.72 + 8) x (84 + 4) each
     - 8,701
   * - standard cells, about 11,000 scan flip-flops and 39,000 other cells (estimate)
     - 8,100
   * - L of a 249 x 166 um box, three quarters of 41,334
     - 31,000
   * - free area, 31,000 - 14,988
     - 16,012

8,100 um\ :sup:`2` of cells and about 200 um\ :sup:`2` of taps over 16,012
um\ :sup:`2` gives 52%, so the first outline is 249 x 166 um with the notch
at x above 124.5 um and y above 83 um. The outline is set once more at RTL
freeze, from the measured cell area at 52%, and is then fixed.

RTL freeze
~~~~~~~~~~

The RTL was frozen on 2026-12-23 at commit 4ef09e4. Synthesis with clock
gates gave more cells than the estimate, and the first placements held more
area, so the outline was set again from the measured design. At 32 lanes
the placed design holds 8,681.8 um\ :sup:`2` of standard cells and 127.7
um\ :sup:`2` of taps. At 52% this needs a free area of 16,941 um\ :sup:`2`,
and the L of a 256.5 x 171 um box gives 16,955 um\ :sup:`2` after the
keep-outs of the macros (52.0%). The outline is therefore 256.5 x 171 um,
with the notch at x above 128.25 um and y above 85.5 um, and is fixed from
here on. An RTL change after the freeze needs a reason from a report, a
review or a failing test.

The tall ``fakeram_256x128`` macros (16.72 x 84 um) fit only the west leg,
and the ``fakeram7_64x256`` macros (33.25 x 46.8 um) the south leg. The
floorplan follows the data flow:

* The filter, bound table and candidate queue sit on the west edge beside
  the shard pins, with the broadcaster.
* The three tree macros and the insertion engine fill the southeast
  quarter. Only narrow streams leave it: one operation every two cycles in,
  and the bound, the completion and the ID accesses out.
* The ID macros stand in the west leg next to the notch corner, and the
  query-vector macros in the southwest next to the AXI and query pins. The
  dot-product array and the sorter sit between the query-vector macros and
  the south edge.
* The register slave sits by the AHB pins at the south edge of the
  southeast quarter.

Macro pins face the logic that uses them, and no macro touches the die edge
on a pin side or the notch. The west edge holds 324 pins (``cand_`` and
``bnd_``) and the south edge 788. No pin sits on the north, east or notch
edges. Signals use M1 to M7. Power uses M1 and M2 for rails and M8 and M9
for the mesh and the block pins, with stacked vias and sparse straps
between, and each macro's supply pins are joined by a macro grid.

Clusters of spare cells, tied off and kept from repair, are spread over
the rows of both legs for metal-only fixes, with a second cluster beside
dense control logic. They take under 2% of the standard-cell area and are
described in *Flow*, section Spare cells.

Power and IR drop
~~~~~~~~~~~~~~~~~

The macros take 4 x 3 mW + 3 x 2 mW = 18 mW by the requirement's estimate.
At the typical corner of 0.7 V, 3% is 21 mV, and at the slow corner's
0.63 V it is 18.9 mV. The grid is fed at the block pins on M9. The rails
carry the cell current a short way to the M8 and M9 mesh, so the drop is
mainly on M1 and M2 between straps, which are spaced to keep it well inside
the budget. A chip that places this block under a grid of its own shares
the 3% between the two levels, because their drops add.

Timing
------

Port budgets are external delays counted from the mean clock arrival at the
registers, with ``BUFx4_ASAP7_75t_R`` drivers and 10 fF loads. The longest
paths planned are the tree replay (five compares from a row read from three
macros, over two cycles), the ingress filter (four 64-to-1 lookups and a
16-bit compare in one cycle), the dot-product adder tree and the sorter's
compare and insert, which were pipelined for 1.176 ns and meet 1.000 ns in the same stages. The replay sets
the Vt mix and must close with SLVT under the 25% cap. In cycle 1 the root
leaf read from the node macro also goes through the lookup of the four ID
word copies to the ID macros' address and enable, across the die from the
southeast quarter to the west leg.

Clock cells are LVT buffers and inverters of drive 4 and up. Hold is
repaired with RVT buffers to at least 10 ps at FF, after the 8 ps
uncertainty, because a chip's flat timing has been seen to read hold
inside a block 4 to 6 ps worse than the block alone. No fractional-drive
cell is used. The kit set-up starts from the kit's own libraries, so that
scan flip-flops and clock-gate cells stay available to scan replacement
and to clock-gate inference while synthesis maps to plain flip-flops.

Verification
------------

The reference model (``tka_ref_pkg``) reproduces the tree with its tie
rules and fill order, the filter, shard bitmaps and stored ``SHARDS``, late
records, the exact scores, the sorter and the empty record. The
self-checking testbench drives every port from the specification and checks
every result record against the model. Its runs are listed in the
testbench's own document, and its workload run measures the throughput
figures and gives the activity for power. The slot lifecycle and the
insertion pipeline are also checked by two Murphi models (see *Protocol
models*).
