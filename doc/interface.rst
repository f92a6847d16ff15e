Interface
=========

Adour-TKA is seen through six interfaces: the shard ingress and the bound
port on the west edge, and the query port, the result port, the vector read
master and the register slave on the south edge. Every port except those of
the register slave and ``irq`` is synchronous to ``clk``. The register slave
and ``irq`` are synchronous to ``hclk``. A transfer on a valid/ready port
takes place in a cycle in which both ``valid`` and ``ready`` are high at the
rising edge of ``clk``. Once ``valid`` is high it stays high, with its data
unchanged, until the transfer, except that a reset clears it.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 18 6 8 68

   * - port
     - dir
     - width
     - meaning
   * - ``clk``
     - in
     - 1
     - core clock, 1.0 GHz (850 MHz in the grade of Release 1.1)
   * - ``rst_n``
     - in
     - 1
     - core reset, active low, asynchronous assertion; also the reset of the vector read master's fabric
   * - ``hclk``
     - in
     - 1
     - register clock, 250 MHz, asynchronous to ``clk``
   * - ``hresetn``
     - in
     - 1
     - register reset, active low, asserted at any time and released synchronously to ``hclk``
   * - ``cand_valid``, ``cand_ready``
     - in, out
     - 1, 1
     - shard ingress handshake
   * - ``cand_data``
     - in
     - 256
     - four candidate records, lane 0 in bits 63:0 and first in order
   * - ``bnd_valid``, ``bnd_ready``
     - out, in
     - 1, 1
     - bound message handshake
   * - ``bnd_data``
     - out
     - 64
     - bound message
   * - ``qry_valid``, ``qry_ready``
     - in, out
     - 1, 1
     - query load handshake
   * - ``qry_data``
     - in
     - 256
     - 32 query-vector elements, INT8, element 0 of the beat in bits 7:0
   * - ``qry_slot``
     - in
     - 6
     - query slot of the beat
   * - ``qry_last``
     - in
     - 1
     - last (fourth) beat of a query
   * - ``res_valid``, ``res_ready``
     - out, in
     - 1, 1
     - result handshake
   * - ``res_data``
     - out
     - 64
     - result record
   * - ``axi_ar*``
     - out
     - 
     - AXI4 read address channel: ``arid`` 4, ``araddr`` 40, ``arlen`` 8, ``arsize`` 3, ``arburst`` 2, ``arlock`` 1, ``arcache`` 4, ``arprot`` 3, ``arvalid`` 1, and ``arready`` 1 (in)
   * - ``axi_r*``
     - in
     - 
     - AXI4 read data channel: ``rid`` 4, ``rdata`` 256, ``rresp`` 2, ``rlast`` 1, ``rvalid`` 1, and ``rready`` 1 (out)
   * - ``ahb_*``
     - 
     - 
     - AHB-Lite slave: ``hsel``, ``haddr`` 12, ``htrans`` 2, ``hwrite``, ``hsize`` 3, ``hwdata`` 32, ``hready`` in; ``hreadyout``, ``hrdata`` 32, ``hresp`` out
   * - ``irq``
     - out
     - 1
     - interrupt, high while an enabled error flag is set, from a flip-flop on ``hclk``
   * - ``scan_en``, ``test_mode``
     - in
     - 1, 1
     - scan shift enable and test mode, both 0 in functional mode
   * - ``scan_in``, ``scan_out``
     - in, out
     - 16, 16
     - scan chains, one bit each

Data formats
------------

Candidate record
~~~~~~~~~~~~~~~~

Each of the four 64-bit records of a ``cand_data`` beat holds:

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 31:0
     - vector ID
   * - 47:32
     - approximate distance, unsigned, smaller is better
   * - 53:48
     - query slot
   * - 59:54
     - shard
   * - 61:60
     - kind: 0 empty, 1 candidate, 2 shard done, 3 candidate and shard done
   * - 63:62
     - zero, ignored

An empty record is ignored. A record of kind 3 is treated as the candidate
followed by the shard-done of the same shard.

Bound message
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 15:0
     - new bound of the slot: shards may drop candidates whose distance is not below it
   * - 21:16
     - query slot
   * - 63:22
     - zero

Result record
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 31:0
     - vector ID (zero in an empty record)
   * - 54:32
     - exact score, signed two's complement (zero in an empty record)
   * - 60:55
     - query slot
   * - 61
     - empty: the query has no scored survivor
   * - 62
     - last record of the query
   * - 63
     - zero

Vectors
~~~~~~~

A vector has 128 signed INT8 elements. The query vector arrives as four
beats, beat *b* holding elements 32\ *b* to 32\ *b* + 31, element
32\ *b* + *j* in bits 8\ *j* + 7 to 8\ *j* of ``qry_data``. The full vector
of vector ID *id* is read from byte address ``VEC_BASE + id * 128``, modulo
2\ :sup:`40`, as four beats of 32 bytes in the same element order on
``axi_rdata``. The exact score is the sum over all 128 elements of the
products of query and full-vector elements, in the range -2\ :sup:`21` to
2\ :sup:`21`, and a larger score is better.

Operation
---------

Query load
~~~~~~~~~~

A query is loaded as four beats with the same ``qry_slot``, the fourth with
``qry_last``. Beats of one query are sent back to back on the port, with no
beat of another query between them. ``qry_ready`` comes from a flip-flop,
and the port takes at most one beat every two cycles. The first beat of a
query is accepted only while a configuration copy is in force (see
`Configuration`_), and the query runs on that copy. A beat is taken into a
one-beat holding register and leaves it when the query vector store grants
its write and, for the first beat, when the slot is idle. ``qry_ready`` is
high in the cycle after a beat has left the register, except that after
the last beat of a query it waits for a copy in force. The last beat leaves
the holding register in the cycle in which the slot becomes active, and the
records of a candidate beat accepted in that cycle or later are judged
against the active slot.

The last beat of a query leaves the holding register at most 10 cycles
after its acceptance, so records for the slot are sent to be accepted from
the tenth cycle after it on. With the last beat accepted in cycle 0, it is
in the register from cycle 1, and its write is refused only in cycles in
which the re-rank reads the store for the dot-product lanes. A write
refused in eight cycles running (1 to 8) makes the re-rank issue no lane
read in cycle 10, so the write is refused at most once more (cycle 9) and
is granted in cycle 10 at the latest. The slot's initialization also needs
a free entry in the candidate queue. The ingress accepts a beat only with
room for the records of every beat in flight and an initialization, and
initializations of four-beat queries are at least eight cycles apart, so
the last beat never waits for that room. With no query being re-ranked the
last beat leaves in cycle 1. While a copy is in force, ``qry_ready`` is
therefore high again by cycle 11.

A beat with ``qry_last`` that is not the fourth
of its query, or a fifth beat without ``qry_last``, sets the sticky error
``ERR_LOAD`` when that beat leaves the holding register. In that case the
beat counter restarts after ``qry_last`` and the slot is started with the
elements received. The order of a query load
and candidate records for a different slot is free.

A slot is idle from reset until it is loaded, and again once the last
result record of its query has been accepted, the completion has made the
slot inactive, and no bound message for it is pending or presented on the
bound port. A load to a slot that is not idle
waits in the holding register, and later beats wait on the port.

The slot of a query is the ``qry_slot`` of its first beat. The ``qry_slot``
of every later beat, up to the one with ``qry_last``, is ignored, and such a
beat is written to the first beat's slot without setting an error.

Beat *b* of a load is written to row *b* of its slot in the query-vector
store. A short load writes only the rows of the beats that it sent, and a
long load writes its first four beats and drops the rest. A row that a load
did not write keeps the elements of the last load of the slot that wrote
it, and the query is scored against all four rows as they stand, so after a
short load the missing elements come from an earlier query of the same
slot. The store is not cleared by either reset. A row that no load has
written since power-up holds unknown elements, and every score of a query
that uses it is unknown.

Candidates
~~~~~~~~~~

``cand_ready`` comes from a flip-flop and is high when the candidate queue
can take every record of the beats already accepted and one more beat. With
the queue drained at one record every two cycles, a stream in which most
candidates are filtered is accepted at one beat per cycle.

Each record is judged against its slot in the cycle after the beat was
accepted:

* A record for a slot that is not active is dropped and counted
  (``STAT_INACTIVE``) and sets ``ERR_INACTIVE``.
* A candidate whose distance is not below the slot's bound is dropped and
  counted (``STAT_FILTERED``).
* A shard-done record of an active slot always passes.

Surviving records enter the candidate queue in lane order. The bound a
record is judged against can be up to six cycles old, so the filter can let
through candidates that the tree then rejects. It never drops a candidate
that the tree would accept.

The insertion engine takes one record every two cycles. A candidate whose
distance is below the current worst leaf of its slot replaces that leaf; the
others are rejected. While a slot holds fewer than 32 candidates, the new
candidate fills the lowest empty leaf. Between equal distances the leaf of
the lower index is taken as the worse one, so among survivors of equal
distance the later arrival replaces the lower leaf. The surviving set of a
query is therefore a function of the order in which its records arrive, and
the reference model reproduces it.

The tree does not compare vector IDs. Records that carry the same vector ID,
from one shard or from several, are judged on their distances alone, and each
one that wins takes a leaf of its own. Every leaf that holds the ID is read
and scored, so the results of the query can carry the ID more than once,
each time with the same score and next to each other. A repeat can be cut
off at the sixteenth place like any other record.

A shard-done record sets the shard's bit. A second one from the same shard,
or one from a shard at or above the slot's ``SHARDS`` value, is counted
(``STAT_DONE_ERRORS``), sets ``ERR_DONE`` and changes nothing else. When the
number of shards done reaches the slot's ``SHARDS`` value, the query is
complete. Every record of that slot that the engine meets after the
completion, including those that passed the filter before the slot was made
inactive, is dropped and counted (``STAT_LATE``) and changes nothing.

Bound messages
~~~~~~~~~~~~~~

The bound of a slot is 0xFFFF until the slot holds 32 candidates and is
then the distance of its worst leaf, so it only falls while the query runs.
When the bound has fallen by at least ``STEP`` below the last bound sent
for the slot (0xFFFF after the slot's load), a message for the slot is made
pending. A pending message carries the slot's latest bound when it is
presented. The completion of
the query clears the pending message of its slot, but a message that is
already presented stays on the port until it is taken. A message names only
the slot, so the transmit path must deliver it to the shards before they
start a later query of the same slot.

Pending slots are sent in round-robin order of slot number. Whenever the
port is empty or its message is taken, the next message is for the first
pending slot after the slot of the last message, in increasing slot number
and from slot 63 on to slot 0.
A slot whose completion takes effect in that cycle is passed over. Between
two messages of one slot, a message is therefore sent for every other slot
that was pending at the first of them and has not completed since. The
order among slots does not follow the order in which their bounds fell.
The count starts at slot 0 after a core reset, but a message is loaded as
soon as one slot is pending on an empty port, so the first message after a
reset is for the first slot made pending, and the order continues from
that slot.

The completion takes effect at the bound port five cycles after the
insertion engine takes the last shard-done record of the query. Cycles are
counted from the one in which the beat that carries the record is accepted
(cycle 0). If the engine takes the record in cycle *T*, the completion
takes effect in cycle *T* + 5. The engine takes the records that enter the
candidate queue, and the initialization of every loaded slot, in the order
in which they entered:

* The records of a beat accepted in cycle 0 enter the queue in cycle 1, in
  lane order, and are taken from cycle 2 on.
* A slot's initialization enters the queue in the cycle in which the last
  beat of its load leaves the holding register, ahead of the records that
  enter in the same cycle.
* After taking an operation in cycle *t*, the engine takes the next one in
  cycle *t* + 2 or from cycle *t* + 4 on.
* A survivor ID read of the re-rank that has been refused in eight cycles
  running stops the engine until the read is granted. This costs the
  engine at most two cycles, at most once in eleven cycles, and happens
  only while a completed query has vector reads that are not yet issued.
  It needs at least three candidates taken back to back and accepted into
  leaves of one ID memory, each in an ID word that was not among the four
  different words written last. A slot's vector IDs lie in words of four
  leaves (0 to 3, 4 to 7 and so on). The words of leaves 0 to 3, 8 to 11,
  16 to 19 and 24 to 27 are in one memory for a slot number of even parity
  and in the other for odd parity, and the remaining words the other way
  round. Candidates that replace leaves in at most four words therefore
  stop the engine at most once, and never once each of these words has
  been written. Candidates accepted into one ID memory over more than four
  of its words, such as those of five or more slots of one parity taken
  in turn, can stop the engine once for each survivor word read from that
  memory, so the engine then falls below one operation in two cycles.

With nothing queued or in the engine ahead of the record, *T* is 2 and the
completion takes effect in cycle 7. Each operation ahead of it delays the
completion by at least two cycles. Because the filter may judge a record
against a bound that is six cycles old, a port user knows only that a
record of an active slot may enter the queue. Counting every record that
is not empty, and every initialization that may still enter, therefore
gives an upper bound of *T*.

A message is first presented in the first cycle in which ``bnd_valid`` is
high with it. Every message that the port presents for a slot meets all of
these rules:

* Its bound is one that the slot's current query has had.
* Its bound is below the last bound sent for the slot by at least ``STEP``
  and by at least 1, the last bound being 0xFFFF after the slot's load.
* It is first presented no later than the cycle in which the completion of
  the query takes effect.

Re-rank and results
~~~~~~~~~~~~~~~~~~~

Completed queries are re-ranked in order of completion. For each survivor,
one read is issued with ``arid`` 0, ``arlen`` 3, ``arsize`` 5 (32 bytes),
``arburst`` INCR, ``arlock`` 0, ``arcache`` 0b0010, ``arprot`` 0b010
(unprivileged, non-secure, data; see `Changes between releases`_),
and ``araddr`` as given in `Vectors`_. Reads are issued in leaf order,
leaf 0 first, and up to 32 are outstanding, which holds the re-rank rate
of 128/``LANES`` cycles per survivor for a fabric latency of up to 120
cycles.
``axi_rready`` is normally high; it is held low while the two-beat skid is
full, and for single cycles in which a query load that has waited eight
cycles takes the query-vector store. A
read in which any beat has ``rresp[1]`` set removes that survivor, is
counted (``STAT_READ_ERRORS``) and sets ``ERR_READ``.

Read data is matched to the reads by counting beats. The first four beats
taken belong to the oldest outstanding read, the next four to the one
after it, and so on. ``rid``, ``rlast`` and ``rresp[0]`` are not examined,
so a beat with EXOKAY is taken as OKAY and one with DECERR as SLVERR, and a
beat with a nonzero ``rid`` is used as the next beat in order. The fabric
must therefore return exactly four beats for every read, in issue order
(see *Integration notes*, section *Vector read fabric*).

The best 16 scores of a query leave on the result port, consecutively and
best first, with ties in score ordered by smaller vector ID. The last has
the last flag. A query with no scored survivor, because it had no candidate
or every read failed, sends exactly one record with the empty and last
flags. Every query therefore ends with exactly one last record. Results
leave in order of completion.

Registers
---------

Registers are 32 bits wide at word addresses on the AHB-Lite slave.
Accesses are taken as 32-bit accesses whatever ``ahb_hsize`` says, and
address bits 1:0 are ignored.
``ahb_hresp`` is always OKAY. Addresses not listed read as zero and ignore
writes.

.. list-table::
   :header-rows: 1
   :widths: 10 16 10 64

   * - offset
     - name
     - access
     - fields (reset value)
   * - 0x000
     - ``CTRL``
     - RW
     - bit 0 ``ENABLE`` (0)
   * - 0x004
     - ``SHARDS``
     - RW
     - bits 6:0, shards per query (1); a written value outside 1 to 64, taken as an unsigned 32-bit number, is clamped into that range
   * - 0x008
     - ``STEP``
     - RW
     - bits 15:0, least improvement of a bound that is sent (0)
   * - 0x00C
     - ``VEC_BASE_LO``
     - RW
     - bits 31:7 of the vector base address (0); bits 6:0 read as zero
   * - 0x010
     - ``VEC_BASE_HI``
     - RW
     - bits 7:0, address bits 39:32 of the vector base (0)
   * - 0x014
     - ``IRQ_ENABLE``
     - RW
     - bits 3:0, bit *n* enables error flag *n* onto ``irq`` (0)
   * - 0x018
     - ``STATUS``
     - RO
     - bit 0 ``ENABLE_SEEN``: the core's synchronized enable; bit 1 ``CONFIG_TAKEN``: the core holds a copy of the configuration taken since the enable last rose; bit 2 ``IRQ``: the level of ``irq`` (zero before Release 1.4, see `Changes between releases`_); bits 11:8, error flag *n* in bit 8 + *n*; other bits read as zero
   * - 0x01C
     - ``ERR_CLEAR``
     - W1C
     - bits 3:0, a one in bit *n* clears error flag *n* in the core; reads as zero
   * - 0x040 + 4 *n*
     - ``STAT`` *n*
     - RO
     - core status word *n*, *n* from 0 to 10 (see below)

``SHARDS``, ``STEP``, ``VEC_BASE_LO`` and ``VEC_BASE_HI`` can be changed
only while both ``CTRL.ENABLE`` and ``STATUS.ENABLE_SEEN`` are clear. A
write to them at any other time is ignored. The core works from its own
copy of them (see `Configuration`_).

The error flags are numbered as follows.

.. list-table::
   :header-rows: 1
   :widths: 8 18 12 62

   * - *n*
     - flag
     - ``STATUS`` bit
     - set by
   * - 0
     - ``ERR_DONE``
     - 8
     - a repeated or out-of-range shard-done record
   * - 1
     - ``ERR_READ``
     - 9
     - a vector read with ``rresp[1]`` set on any beat
   * - 2
     - ``ERR_INACTIVE``
     - 10
     - a record for a slot that is not active
   * - 3
     - ``ERR_LOAD``
     - 11
     - a query load of other than four beats

Error flags and counters live in the ``clk`` domain. The flags are sticky,
cross to ``hclk`` as levels through two-flop synchronizers, and show in
``STATUS`` a few cycles after they are set or cleared. A ``STATUS`` read
whose address phase falls in the first three ``hclk`` cycles after
``hresetn`` rises returns the flags as zero. ``irq`` is
registered on ``hclk`` and is high from the cycle after any flag with its
enable set shows in ``STATUS``. ``STATUS.IRQ`` returns
the level that ``irq`` has in the read's data phase. It therefore follows
a change of the flags or of ``IRQ_ENABLE`` one ``hclk`` cycle later, as
``irq`` does, and a ``STATUS`` read whose data phase directly follows an
``IRQ_ENABLE`` write returns the level from before that write. A write to
``ERR_CLEAR`` is carried to the core by the status transfer, and an error
that occurs in the same ``clk`` cycle as the clear of its flag leaves the
flag set.

Status words are 32-bit counters that wrap, or slot bitmaps:

.. list-table::
   :header-rows: 1

   * - *n*
     - name
     - contents
   * - 0
     - ``STAT_RECORDS``
     - candidate records received (kinds 1 and 3)
   * - 1
     - ``STAT_FILTERED``
     - candidates dropped by the filter against their slot's bound
   * - 2
     - ``STAT_INACTIVE``
     - records dropped because their slot was not active (a record of kind 3 once)
   * - 3
     - ``STAT_LATE``
     - records dropped by the engine because their query had completed
   * - 4
     - ``STAT_INSERTED``
     - candidates that entered a tree
   * - 5
     - ``STAT_DONE_ERRORS``
     - repeated or out-of-range shard-done records
   * - 6
     - ``STAT_BOUNDS``
     - bound messages taken
   * - 7
     - ``STAT_QUERIES``
     - queries whose last result record was accepted
   * - 8
     - ``STAT_READ_ERRORS``
     - vector reads with an error response
   * - 9, 10
     - ``STAT_ACTIVE_LO``, ``STAT_ACTIVE_HI``
     - active slots 31 to 0 and 63 to 32, one bit a slot

A read of ``STAT`` *n* or a write to ``ERR_CLEAR`` starts a transfer to the
``clk`` domain by request and acknowledge. Its data phase is extended with
wait states (``ahb_hreadyout`` low) until the acknowledge returns, which
takes four or five wait states. The status word is sampled in the
``clk`` cycle in which the request arrives. Because an AHB-Lite master
cannot start another transfer before the data phase ends, one transfer is
in flight at a time. A transfer started while the core is in reset ends
after one wait state with read data zero, and its clear has no effect. The
register slave sees the end of a core reset through a two-flop
synchronizer on ``hclk``, at the second or third ``hclk`` edge after the
core's own reset synchronizer has released the core, which is two ``clk``
edges after ``rst_n`` rises. A transfer is judged as the first cycle of
its data phase ends. If that is no later than the edge at which the slave sees the core
leave reset, the transfer is also handled as started in reset, although
the core is running, so a read returns zero and a clear has no effect. At
the nominal clocks this can happen to a transfer whose data phase starts up
to 10.4 ns after ``rst_n`` rises. A transfer whose address phase falls in
the first three ``hclk`` cycles after ``hresetn`` rises is judged at the
fifth ``hclk`` edge after the rise, and so takes up to three more wait
states. When the core enters reset during a transfer, the transfer ends
with read data zero, or with the word sampled before the reset if the
acknowledge had already crossed.

Configuration
-------------

``ENABLE`` reaches the core through a two-flop synchronizer. After each
rise of the synchronized enable, the core takes a copy of ``SHARDS``,
``STEP`` and ``VEC_BASE`` once every slot is idle and no query is partly
loaded. The copy is put in force, and ``CONFIG_TAKEN`` is set, when the
synchronized enable has stayed high for four ``clk`` cycles after the copy
was taken. A copy is in force from then until the synchronized enable
falls, which clears ``CONFIG_TAKEN``. First beats are accepted only while a
copy is in force, so every query runs on the configuration in force when
its first beat was accepted. A query whose first beat has been accepted
still completes its load. Candidates, re-rank and results go on while
``ENABLE`` is clear. Each slot also keeps the ``SHARDS`` value of its own
load.

The four cycles cover the synchronizer. Apart from the sequence below, the
configuration registers can change while the synchronized enable is still
high in two cases: an AHB reset clears them in the same ``hclk`` edge as
``ENABLE``, and a write that follows a short pulse of ``ENABLE`` lands
before ``ENABLE_SEEN`` has risen. ``ENABLE`` is clear in both, so a copy
that sees the change is dropped before it is put in force. No first beat
is accepted on it, and the core takes a new copy after the next rise. This
holds at any ratio of the two clocks. A short pulse of ``ENABLE`` can pass
without effect on the core, or put a copy in force for a few cycles. A
query whose first beat is accepted in that time runs on the settings that
the registers held during the pulse.

The shards of a query are dispatched by software with the ``SHARDS`` value
of that query. To change ``SHARDS``, software clears ``ENABLE``, stops
offering first beats, waits for ``ENABLE_SEEN`` to clear, writes the new
value and sets ``ENABLE`` again. A shard sends nothing for a query after
its own shard-done record.

Resets
------

``rst_n`` resets the ``clk`` domain and ``hresetn`` the ``hclk`` domain.
Each is synchronized into its domain with asynchronous assertion and
synchronous release, and the ready and valid outputs of each port
(``cand_ready``, ``qry_ready``, ``bnd_valid``, ``res_valid``,
``axi_arvalid``, ``axi_rready``) go low as soon as ``rst_n`` is low. No
port accepts a transfer while the logic behind it is in reset. The first
transfer can be offered in the first cycle after the reset ends. It is
accepted once the synchronizer has released the logic, two to three cycles
later.

.. list-table::
   :header-rows: 1
   :widths: 12 18 70

   * - reset
     - minimum length
     - effect
   * - ``rst_n``
     - 20 ``clk`` cycles and at least five ``hclk`` cycles
     - Every slot becomes idle, the candidate queue is emptied, trees, bounds, pending bound messages, re-rank jobs, outstanding reads, results in flight, error flags, counters and the configuration copy are cleared. Outstanding AXI reads are dropped, and the fabric must be reset with the block. The registers keep their values. A status transfer in flight ends with read data zero. Once released, the core takes a new copy of the configuration if ``ENABLE`` is set, and accepts loads after that.
   * - ``hresetn``
     - 4 ``hclk`` cycles and at least five ``clk`` cycles
     - The registers return to their reset values, so ``ENABLE`` is cleared and no new query is loaded. The core goes on with every loaded query on its configuration copy, and its error flags and counters are kept. A copy that the core was waiting to take is never put in force on the reset values (see `Configuration`_), but a first beat can still be accepted on a copy of the programmed settings that is already in force, until the synchronized enable falls. A status transfer in flight is abandoned on both sides, and whether a clear in flight takes effect is free.
   * - both
     - both of the above
     - Both effects. The two resets may be asserted and released in any order.

The minimum lengths cover the two-flop crossing of each reset into the
other domain and every pipeline, which is reset synchronously while the
synchronizer output is low.

The register slave has a small front end that is reset by ``hresetn``
directly, whose release is synchronous to ``hclk``. An access whose address
phase falls in the first cycle after ``hresetn`` rises is captured by the
front end and completed, with its data phase extended by wait states at
least until the registers leave reset. While ``hresetn`` is low,
``ahb_hreadyout`` is high and ``ahb_hresp`` is OKAY.

Test
----

In functional mode ``scan_en`` and ``test_mode`` are 0. In shift mode both
are 1 and ``clk`` and ``hclk`` run at 100 MHz. ``test_mode`` bypasses the
reset synchronizers, and ``scan_en`` opens every clock gate. Sixteen scan
chains connect ``scan_in[i]`` to ``scan_out[i]``. Each holds flip-flops of
one clock domain only, and chain lengths are balanced. The reset
synchronizers are not in any chain.

Changes between releases
------------------------

Two behaviours at the ports and registers changed in Release 1.4. There
they were made in metal only on the Release 1.3 layout, as functional
ECO A. From Release 1.5 they are part of the RTL, and the block behaves as
this document states.

.. list-table::
   :header-rows: 1
   :widths: 30 30 40

   * - what a driver or the fabric sees
     - Releases 1.0 to 1.3
     - Release 1.4 and later
   * - ``axi_arprot`` of every vector read
     - 0b000 (unprivileged, secure, data)
     - 0b010 (unprivileged, non-secure, data)
   * - ``STATUS`` bit 2
     - reads as zero
     - ``IRQ``, the level of ``irq``

With ``STATUS.IRQ`` a driver on a shared interrupt line can tell with one
read whether this block raised the line. The block has no version
register, so a driver that must also run on earlier releases can still
derive the same answer from the flags in ``STATUS`` and from
``IRQ_ENABLE``. The vector reads reach only memory that the fabric opens
to non-secure accesses.
