Protocol models
===============

Two Murphi models check the slot lifecycle and the insertion pipeline at
the smallest sizes at which requests collide. ``model/lifecycle.m`` treats
the units as processes that exchange messages, and ``model/pipeline.m``
steps the insertion engine one clock cycle at a time with its macros,
forward register, ID store and bound path. Both hold ghost state (the query
that owns each message and a reference result) that the hardware does not
have, so that ownership, data, order and deadlock can be checked directly.

``make model`` runs ``make -C model``. It turns each model into a C verifier
with rumur (Debian package ``rumur``, version 2025.02.02), compiles it with
``cc -O2 -mcx16`` and runs it on four threads under a 300 s limit, with
output in ``build/model/``. A run passes only when the verifier reports no
error, which includes a state with no enabled rule (deadlock) and a
``cover`` statement that was never reached. The covers show that the cases
of interest (a query with fill 0, a query whose every read fails, a late
record, a bubble, an ID word read from a copy) were actually explored.
``make -C model broken`` plants one fault per target and fails unless the
verifier reports the named error. Neither target runs in CI.

.. list-table::
   :header-rows: 1

   * - model
     - states
     - rules fired
     - time (4 threads)
   * - slot lifecycle
     - 13,646,048
     - 65,633,741
     - 82 s
   * - insertion pipeline
     - 15,442,448
     - 25,124,834
     - 58 s

Slot lifecycle
--------------

Each rule is one step of one unit: the query source and the loader, the
enable synchronizer and the configuration copy, the shards together with
the ingress filter, the insertion engine, the bound path to the west edge,
the bound port, the re-rank controller, the sorter and the result port.
Messages wait in ordered queues (candidate queue, bound path, re-rank jobs)
or in single registers (holding register, bound port, result port), and any
number of other steps can fall between two steps of a unit. This is
stricter than the RTL, whose latencies are fixed, so a rule that the RTL
meets only through latency shows up as a counterexample. Every receiver
checks that the message fits its state: a record for a slot that was never
initialized, an init for an active slot, a bound or completion for an
inactive slot, or a result after the last one is an error.

.. list-table::
   :header-rows: 1

   * - size
     - value
   * - slots
     - 2
   * - shards, and ``SHARDS`` values
     - 2, and 1 or 2
   * - tree capacity
     - 2 leaves
   * - result capacity
     - 2 records
   * - distances
     - 0 and 1, with 2 as the empty value (0xFFFF)
   * - queries in a run
     - 2, on one slot (reuse) or on both
   * - beats per query
     - 2 (first and last)
   * - candidates per query
     - 2 sent by the rules, and one record against the rules in a run
   * - candidate queue, bound path
     - 2 and 3 entries
   * - ``ENABLE`` toggles
     - 1, with ``SHARDS`` writable while disabled

The record against the rules is a candidate after its shard's own
shard-done, a repeated shard-done, or a shard-done from a shard at or
above ``SHARDS``. Shards send records only between the slot init and the
acceptance of the query's last result record. The query source offers a
query only while ``ENABLE`` is set, and software writes ``SHARDS`` only
while ``ENABLE`` and ``ENABLE_SEEN`` are clear. A query's intended
``SHARDS`` is the register value when its first beat is offered, and its
shards report on that count.

.. list-table::
   :header-rows: 1

   * - property
     - check
   * - ownership
     - a slot is loaded only when its last query has delivered its last result; the query vector read for scoring, every record passing the filter, every ID read and every result belong to the query that owns the slot
   * - data
     - the IDs read for re-rank are the tree's leaves at completion; every result is a survivor of its own query; no bound of an earlier query is sent for a later one; the filter's bound is never below the tree's bound
   * - order
     - every query ends with exactly one last record, one record with the empty flag when nothing was scored, and nothing after it; records reach the engine only after their slot init
   * - configuration
     - a query completes only after every shard of its intended ``SHARDS`` has reported
   * - deadlock
     - every state either has a step left or has finished every query, including fill 0 and every read failing

The model leaves out the following:

* cycle timing, since any step can be delayed (the pipeline model covers the engine's cycles)
* the ordering of results by score, since the sorter keeps the first scores it receives up to its capacity (the reference model in the testbench checks the order)
* the AXI read master as a separate process: the ID reads, vector reads and error responses of one completed slot are one step, so the overlap of one slot's reads with the next slot's is not explored
* the query-vector store's arbitration, ``VEC_BASE``, ``STEP`` (any lower bound is sent), resets and the error counters
* runs of three queries, which would let one slot be reused while the other is live. With three queries the search passed 51 million states in the 300 s limit without finishing, so the run was cut to two.

Insertion pipeline
------------------

Each rule is one clock cycle, and an operation can start only in an even
cycle. The schedule is that of *Specification*, section Pipeline: row
address in cycle 0, row taken from the macros or the forward register and
the ID word read in cycle 1, replay into the forward register and ID write
in cycle 2, row write, bound and completion in cycle 3, and the bound in the
filter's table at the end of cycle 5. Each macro is single ported and its
read data exists only in the cycle after the read, so the model leaves the
output undefined at other times and any use of it is an error. The
reference applies each operation alone to its own copy of the tree, by
scanning every leaf and rebuilding every node, while the engine replays
only the path of the replaced leaf from the row it took.

The ID store holds copies of the words that the engine wrote last, as in
*Specification*, section Vector ID store. Each copy has a valid bit, the
macro and slot of its word and the word itself, and an order table ranks
the copies from the one written last to the one written longest ago. An
engine write goes to its macro and to the word's own copy, or to the copy
written longest ago when the word has none, and moves that copy to the
front. In cycle 1 an engine read of a word that has a copy registers the
copy instead of reading the macro, so a re-rank read can be granted on that
macro in the same cycle, and the copy's data is merged in cycle 2. The
model has two copies, so a third word written evicts one and the order of
replacement matters (with one copy the run takes 15,619,614 states and
59 s). The copies are a scalarset like the slots, and the fields of a copy
that was never written are undefined. Covers show an engine read from a
copy in a cycle in which the re-rank reads the same macro, a write into the
copy next in line for replacement, and a copy replaced.

.. list-table::
   :header-rows: 1

   * - size
     - value
   * - slots
     - 2, each initialized once with ``SHARDS`` of 1
   * - leaves
     - 4, node row with 3 winners, fill count and done bit
   * - distances
     - 2 bits, 0 to 2, with 3 as the empty value
   * - ID store
     - 2 macros, 2 IDs per word, leaf bit 1 selects the macro (bit 2 in the design, with the macros exchanged on slots of odd parity)
   * - ID word copies
     - 2 (4 in the design), the copy written longest ago replaced first
   * - operations
     - 2 slot inits, 6 candidates, one shard-done per slot, one record after completion
   * - vector IDs
     - 1 to 4 in turn, 0 never written
   * - bubble threshold
     - 2 cycles (8 in the design)

.. list-table::
   :header-rows: 1

   * - property
     - check
   * - data
     - the row taken in cycle 1, the ID word written in cycle 2 (merged from the macro or a copy) and the row written in cycle 3 equal the reference
   * - ports
     - no macro port is used twice in a cycle, an engine read from a copy uses no port, and read data is used only in the cycle after the read
   * - order
     - only the immediately preceding operation is in flight, and every re-rank ID read returns the reference word, so it sees every earlier ID write of its slot
   * - bound
     - the filter's bound of a slot is never below the reference tree's bound
   * - deadlock
     - a re-rank ID read waits at most the threshold plus 2 cycles, and every run ends with all operations written back and all reads done

At a threshold of 8 no read waits long enough for a bubble with six
candidates, so the model uses 2, the smallest even threshold. With the
copies, no read in the model waits more than the threshold plus 1 cycles,
and none is starved even without the bubble. A re-rank read waits only
while its own slot is complete, and each slot has one word in each macro,
so an insertion into the read's macro either writes the one word of the
other slot, which the previous write left in a copy, or is a late record
that writes nothing. Keeping a macro busy in every cycle takes insertions
that write more words of that macro in turn than there are copies, which
needs three live slots besides the one being read. The bubble guards the
streams that outrun the copies, so ``no-bubble`` removes the bubble and
also keeps engine reads off the copies (``COPY_READ`` 0), as such a stream
does. With the bubble alone removed, a single-thread run found no error in
15,443,672 states (233 s).

The model leaves out the following:

* slot reuse, ``SHARDS`` above 1 (repeated and out-of-range shard-done records are in the lifecycle model), the candidate queue and filter drops, and the path of the ID data beyond the read
* the exchange of the ID macros on slots of odd parity. It is an address map that changes which macro holds a word, not when a macro is used, and a choice of macro that depends on the slot would break the symmetry of the slots that keeps the model small.
* resets, so ``rst_n`` clears the copies only in the start state

Decisions
---------

Writing and running the models fixed the following rules. The first five
close counterexamples found on the way, and the specification must state
each one.

.. list-table::
   :header-rows: 1

   * - rule
     - reason
   * - The bound and the completion reach the filter's table and the broadcaster together, in the same cycle, and the slot init resets both in the cycle of the last beat.
     - With the broadcaster fed on its own path, a completed query's last bound was still on its way when the slot became idle, was made pending after the reload and was sent while the next query owned the slot.
   * - A slot is idle only once its completion has reached the filter (active bit clear), as well as after its last result record and with no bound message pending or presented.
     - Counterexample ``idle-clear``.
   * - The first-beat gate (synchronized enable high and ``CONFIG_TAKEN``) acts on the handshake at the query port, not on the beat leaving the holding register, and the copy waits until the holding register is empty and no query is partly loaded.
     - Counterexample ``copy-loader``. Gating the beat as it leaves the holding register gives the same hang, checked with the gate moved.
   * - A query runs on the copy in force when its first beat is accepted, so the query source offers no first beat from the clearing of ``ENABLE`` until it is set again.
     - A first beat offered before the clear and accepted after the new copy ran on the new ``SHARDS`` and waited for a shard that never reported (deadlock).
   * - Configuration registers change only while ``ENABLE`` and ``ENABLE_SEEN`` are both clear.
     - With writes allowed as soon as ``ENABLE`` was cleared, a clear and set faster than the synchronizer left the old copy in place and the next query completed after one of two shards.
   * - A late record is dropped whole, including the candidate of a kind 3 record, and the engine neither writes an ID nor sends a bound for it.
     - Counterexample ``late-record``.
   * - A kind 3 record whose candidate fails the filter's bound passes as a shard-done.
     - Shard-done records always pass for an active slot.
   * - A shard sends nothing for a query after its shard-done. Such a record is tolerated only while the slot is active.
     - A record that arrives after the slot has been reloaded carries only the slot number, so no rule can tell it from the next query's records.
   * - The forward register is taken when the operation in cycle 3 is on the same slot. After a bubble or a gap the macro data is used.
     - Counterexamples ``no-forward`` and ``wrong-forward``.
   * - An insertion reads its ID word in cycle 1 for every candidate operation and writes it in cycle 2 only for an accepted candidate, so a rejected or late candidate leaves the ID store unchanged.
     - The read then does not wait for the compare, and late records, which can follow a completion while its survivors are read, never touch those words.
   * - A re-rank ID read is granted on a macro that the engine does not use in the same cycle, and the bubble bounds its wait to 10 cycles (threshold plus 2). The grant depends on the root leaf of the row taken in cycle 1, which selects the engine's macro, and on whether that leaf's ID word has a copy.
     - Counterexample ``no-bubble``.
   * - A bound is sent toward the broadcaster and the filter only when the operation lowered it.
     - An unchanged bound carries nothing for the filter or the shards.

Counterexamples
---------------

Each target of ``make -C model broken`` sets one design-rule constant in a
copy of the model under ``build/model/`` and expects the named error. A
single thread keeps the search, and so the trace, repeatable. The first two
faults are those that *Design review* names, and the next two are
counterexamples that led to the rules above. The last three are faults in
the ID word copies. Each becomes a testbench case.

.. list-table::
   :header-rows: 1

   * - target
     - fault
     - trace and error
     - testbench
   * - ``late-record``
     - records behind the completing shard-done are processed
     - a kind 3 record completes a slot of ``SHARDS`` 1 and a candidate from the same shard, queued behind it, fills the tree, so a bound for the completed query reaches the filter after its completion ("bound path message for an inactive slot")
     - ``lifecycle``, late records: shard-done and a better candidate for the same slot in later lanes of one beat, results and bounds unchanged, late counter raised
   * - ``copy-gate``
     - first beats accepted before the copy is taken
     - ``SHARDS`` changed from 1 to 2 across a toggle, a query loaded before the copy completes after one shard-done ("completion before every shard of the query reported")
     - ``config``: a query offered after the toggle while slots are live takes no first beat until ``CONFIG_TAKEN`` and runs on the new settings
   * - ``idle-clear``
     - idle without waiting for the completion at the filter
     - a query with fill 0 sends its empty record and the slot is reloaded while the completion is still on the bound path, which then clears the new query's active bit ("bound path message of an earlier query")
     - ``errors``: done-only query with the reload's first beat already waiting, records in the first cycle after the reload's last beat, the reloaded query completes
   * - ``copy-loader``
     - copy taken with a beat in the holding register
     - a first beat accepted under ``SHARDS`` 1 waits in the holding register across the toggle, the copy takes 2 and the query waits for a second shard-done forever ("deadlock")
     - ``config``: a first beat handed over for a busy slot before ``ENABLE`` is cleared, ``SHARDS`` changed, ``ENABLE`` set, the query completes on the old value and ``CONFIG_TAKEN`` is set only after its load
   * - ``no-forward``
     - row always from the macros
     - a candidate right after the slot init takes the stale row ("row taken in cycle 1 differs from the reference")
     - ``workload``: same-slot candidates back to back, each checked against the reference model
   * - ``wrong-forward``
     - forward register taken whatever the slot
     - a candidate right after another slot's init takes that slot's row (same error)
     - ``random``: operations alternating between slots, with a same-slot operation two places back
   * - ``no-bubble``
     - no bubble
     - no bubble, and no engine read taken from a copy: back-to-back insertions on one slot keep choosing the macro a re-rank read needs ("re-rank ID read starved", 32,251 states). With the copies serving reads the model finds no error (section `Insertion pipeline`_).
     - ``workload``, re-rank alongside insertion: an assertion in the RTL that a re-rank ID read waits at most 10 cycles
   * - ``copy-write``
     - a write into a word that has a copy reaches the macro only
     - one slot fills its four leaves, and a fifth candidate replaces leaf 2 and merges the copy of the word of leaves 2 and 3, which lacks the ID of leaf 3 ("ID word differs from the reference")
     - ``workload``, same-slot candidates back to back (not yet run with the fault)
   * - ``copy-match``
     - a read matches a copy on its slot without comparing the macro
     - the third candidate of a slot, into leaf 2, takes the copy of the slot's word of leaves 0 and 1 from the other macro (same error)
     - ``workload``, same-slot candidates back to back (not yet run with the fault)
   * - ``copy-evict``
     - an evicted copy takes the new word's macro and slot but keeps its old data
     - slot 0 writes its word of leaves 0 and 1 between two writes of slot 1 to the same macro, the write of slot 1's leaf 2 evicts slot 0's copy, and slot 1's next candidate, into leaf 3, merges slot 0's word (same error)
     - ``workload``, same-slot candidates back to back (not yet run with the fault)

The broadcaster path, the query-port offer and the register-write rule
were found by the same model before the rules were fixed and are not kept
as targets. The testbench cases for them are ``lifecycle`` (reuse with
``bnd_ready`` low across completion, drain and reload, with the bound
lowered by the last operation before the completing shard-done) and
``config`` (``ENABLE`` cleared and set in back-to-back register writes, with
``CONFIG_TAKEN`` checked).
