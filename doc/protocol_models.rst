Protocol models
===============

The coherence, ordering and replay rules of the LSU are model-checked in Murphi. There are two
models. The message model (``model/protocol/messages.m``) follows
one cache line between the LSU and the L2 as messages, and treats any message that arrives in a
state that does not expect it as an error. The pipeline model (``model/protocol/pipeline.m``)
runs the load, store and snoop pipelines cycle by cycle on one cache set, with the load queue,
store queue, lock table, both tag macros and their pending-write registers, the miss table and
the store drain. Both are kept at the smallest size at which requests collide. The pipeline
model runs twice, once with one snoop and a program of three accesses, and once with two snoops
and a program of two accesses (``pipeline-pair``).

``make model`` builds each run with rumur into ``build/model/``, compiles the generated C with
``gcc -std=c11 -O2 -mcx16``, runs it with 4 threads, a 4 GB memory limit and a five-minute time
limit, and prints the states explored and the run time. It fails on any error, on a time-out and
on a crash. It then builds one mutant of each run, with one rule removed, and fails unless the
checker catches it, so a model that has stopped checking anything cannot pass. Rumur comes from
the Debian package ``rumur``. The models run outside CI.


Message model
-------------

Contents
~~~~~~~~

The LSU holds one line in I, S, E or M, with a data value (0 to 2, incremented by every write).
The rest of the system is one abstract L2 with a directory entry for the LSU (I, S or owner), a
memory value, and one other core that reads, writes and evicts the line through the L2. A
reference value holds the latest write in the global order.

Messages from the LSU to the L2 (miss request, dirty victim, snoop data and snoop response) go
through one ordered channel of three entries, because the L2 takes them in handshake order.
Fills and snoops go the other way, one of each at a time. The store queue has two entries
(stores and at most one atomic), and the one lock entry belongs to that atomic.

Normal operation looks as follows. A load on an I line sends a miss request and the L2 answers
with a fill in S or E. A store queue entry on a line not held in E or M requests ownership and
the fill comes back in E or M. A store drains once it is retired and the line is owned, and
becomes the latest value. An atomic executes at the head of the store queue on an owned line,
locks it, returns its result once no older access waits, retires and drains, which frees the
lock. A snoop finds the line in any state and answers with hit, dirty and data as the interface
defines. A dirty victim goes out ahead of anything the LSU sends later.

The special cases are the ones that make the protocol hard. A snoop to a locked line waits. The
hold-off limit flushes the atomic if it has not returned its result. A snoop to a line just
filled waits until the access it was filled for has used it, or until the fill hold limit. An
older load on another line can miss in the L2 once per atomic, and the L2 serves it only between
jobs, which is how the L2 can end up waiting on a snoop that waits on the atomic.

Checks
~~~~~~

.. list-table::
   :header-rows: 1

   * - Check
     - How
   * - One owner
     - LSU in E or M means the other core holds nothing, and the other core in M means the LSU holds nothing
   * - Data
     - every LSU and other-core copy equals the reference, memory does too when nobody holds the line dirty, every load and atomic read returns the reference, and an atomic finds its read value unchanged when it drains
   * - Unexpected messages
     - a fill without a miss, a shared fill for an ownership request, a second request while one is open, a victim from a non-owner, snoop data or a response without a snoop, a dirty response ahead of its data and a share snoop to an S line are all assertion failures
   * - Deadlock
     - rumur's deadlock detection (a state with no transition that changes anything)
   * - Atomic progress
     - a counter of the times an atomic at the head of the store queue loses its owned line or is flushed, at most 3

The bound of 3 comes from the rules. An atomic at the head of the store queue can lose a line
that it has not locked yet to a snoop that was already waiting. It can then be flushed once by
the hold-off limit, since the older load misses once, and after that flush it loses the line once
more to the snoop it held. Its next fill is held for it, so it executes.

Leaves out
~~~~~~~~~~

There is one line and one other core, so fills, victims and snoop data are single messages
rather than four beats. Loads do not forward from the store queue, and the atomic executes only
at the head of the store queue. Both timers are events without a count of cycles. The hold-off
limit is taken to be longer than an atomic needs to return its result when nothing outside the
LSU holds it back, so it fires only while the older load waits. The fill hold limit ends a hold
only when the access it was held for cannot use the line yet, which stands for the promise that a
waiting store or atomic gets the array slot within the limit. Resets are not modelled.


Pipeline model
--------------

Contents
~~~~~~~~

One set with two ways holds three lines, so every third line evicts one of the others. Each line
is one doubleword. The core runs a program of three accesses (two in the second run), each a
load, a full store, a partial store or an atomic, on lines chosen at reset (lines are named in order of first use,
since they are interchangeable). It presents at most one load and one store per cycle, in any
order, reissues replayed loads, retires in order, and flushes from the oldest flagged access.
A second mode adds a load to another set in every cycle in which the program issues none, which
stands for a load stream that leaves the drain no free cycle.

The LSU side holds:

.. list-table::
   :header-rows: 1

   * - Part
     - Size in the model
   * - Load pipeline
     - stage A evaluated in the issue cycle, then the T and M registers, result out of M
   * - Load queue
     - 2 entries, performed and flagged bits
   * - Store queue
     - 2 entries, age order, retired bit, atomic executed bit
   * - Lock table
     - 2 entries, the last free one kept for the atomic at the retirement pointer
   * - Tags
     - main and duplicate macro, each with its own pending-write register, one open read-modify-write per set
   * - Data
     - one value per way
   * - Miss table
     - 1 entry: victim choice (skipping locked, pinned and held ways), dirty victim, request, one fill beat, tag write
   * - Snoop unit
     - one-entry input register, read stage P, compare stage C with its kept lookup, then the main-tag read-modify-write, and the response when C leaves
   * - Duplicate-tag read
     - access register, row two cycles after the request
   * - Store drain
     - read, pin, write
   * - Fill hold
     - one line, held for the oldest store or atomic waiting for it, otherwise for the first load

The array slot goes to one user per cycle in this order: fill beat write, tag write, drain write,
snoop or victim read, an atomic at the retirement pointer or one that a fill is held for, a raised
drain read, the load in A, any other atomic, the drain read. A load that loses the slot replays.
Loads replay (cause 3) on a line that is being filled, pinned by the drain or under an
invalidating snoop that has passed its lookup, and on any open tag read-modify-write of the set.

A read-modify-write opens in one cycle of the model, which stands for the tag engine's read and
its tag write grant, and lands in both macros in the next. The drain's change from E to M is a
tag write grant of the set in the cycle of its data write.

The snoop unit follows the design cycle by cycle. A duplicate-tag read requested in cycle r gives its row in cycle r+2, and it is not taken in a cycle with a tag write
grant. The model takes the row after the tag writes of cycle r+1, which stands for the
pending-write row that a read of the parked set gets. P reads in every cycle and moves into C
only if its own read was taken in the cycle before, so C always compares a row read for its own
snoop in its first cycle. C keeps the state it found. A tag write grant in any cycle while C
holds the snoop makes that result stale, and only a stale C reads again, once and ahead of P.
A read that is not taken is asked for again in the next cycle. C decides
when its result is current, no hazard holds the line and no tag write is granted in that cycle.
A miss and a share hit to S are answered at once, and any other hit goes to the tag engine,
which acts on the main tag. For example, a snoop that waits on a locked line keeps a hit in E
while P reads every cycle. When a fill of another line is granted its tag write, C turns stale
and takes the port for one read, P reads again in the next cycle, and C has its new row one
cycle after that.

The other core writes a line right after the LSU answers an invalidating snoop to it. The first
run sends one snoop and the second two, each in any cycle and to any of the three lines. In the
second run the set may start with the third line present in S, E or M, so that the two accesses
can evict it. Fills arrive any time after the request. The hold-off limit, the fill hold limit
and the full-queue timeout are events that may come at any cycle once they are due.

Checks
~~~~~~

Data is tracked by reference rather than by value. Each load result, atomic read and cache way
is marked as current, stale, or the value of one store in the program. An invalidating snoop
makes every current copy of its line stale, and a drained store makes every copy of its own
value current and every other copy of its line stale.

.. list-table::
   :header-rows: 1

   * - Check
     - How
   * - Order
     - a load retires only with the value of the youngest older store still in the store queue, or else the current value of its line, unless it was flagged
   * - Atomics
     - an atomic returns a current value, and finds its read value still current when it drains
   * - Ownership
     - another core never writes a line that the LSU still holds in either tag macro or pending-write register, and a lock or a drain pin sits only on an owned line
   * - Tag writes
     - a second read-modify-write never opens while one is pending
   * - Snoop lookup
     - the row on its way to C and a kept result that is not stale both match the newest row of the set, written or pending, and a decision takes the line's state in both macros, so no decision uses a row older than the last tag write of the set
   * - Snoop order
     - responses leave in the order the snoops arrived
   * - Deadlock and livelock
     - a watchdog counts cycles with no retirement, drain, fill, snoop completion or flush, and fails on the twelfth. Cycles in which the core holds back an access, a fill is outstanding or a timer is due are not counted

Leaves out
~~~~~~~~~~

The model has one set, so every tag read-modify-write blocks every load, and every tag write
makes a waiting lookup stale. Two snoops are checked only with programs of two accesses. With
three accesses and two snoops the run had explored 40 million states after four minutes, with
3.6 million still queued, so it was cut. The programs of counterexamples 3 to 5 therefore meet
only one snoop, and with two snoops an eviction needs the line present at reset.

The tag engine reads two cycles before its tag write grant and holds the set open from the cycle
after its read grant. The model opens and grants in one cycle, so a lookup may decide in the
cycle before the grant, where the design holds it off. That only adds decisions, each from a row
that is still current. The drain's tag change is made at its data write rather than at the
start of the drain, and the input buffer has one entry, which is enough for two snoops.

There is one miss entry, one fill beat, one doubleword per line and no byte masks beyond full and partial. The core
does not reorder retirement, the flush takes a cycle with nothing else in it, and loads to other
sets appear only in the stream mode. The watchdog cannot see a loop of flushes, because a flush
counts as progress, and the fill hold matters only for progress under repeated snoops, which two
snoops cannot show (the message model covers it). The hold-off limit never flags the atomic at the
retirement pointer here, since the model's L2 never holds back the stores older than it.
Configuration, parity, resets, the invalidation walk, the response buffer and
``snp_req_ready``, the four data beats of an M line and the ordering report latency are not
modelled.


Decisions
---------

Writing the models forced these decisions. The specification must carry them.

1. The L2 takes the LSU's transfers on ``l2_req``, ``l2_wb`` and ``snp_resp`` in handshake
   order, so a victim written back before a snoop response is seen first.
2. The L2 sends no snoop for a line until every fill beat of that line to this LSU has been
   accepted. The LSU answers a snoop to a line that it does not hold as a miss, even with a miss
   pending.
3. The L2 takes a miss request while it waits for a snoop response, and serves a waiting request
   from this LSU before it starts a new job for another core on the same line.
4. The hold-off limit must be longer than an atomic at the retirement pointer needs to return its
   result when no older access waits outside the LSU.
5. A snoop that waits for a line blocks a new lock of that line, unless a fill of that line is
   held for that atomic.
6. A load miss to a line that a store-queue entry waits to own is requested exclusive, and the
   fill hold goes to the oldest store or atomic waiting for the line, not to the load.
7. Victim choice skips a line under fill hold, as it skips locked and pinned lines.
8. Retired stores drain ahead of loads after a partial-overlap replay until no retired store is
   left, while a snoop waits on a lock, while the atomic at the retirement pointer waits for
   older stores, while the store queue is full, and when a fill is held for the store.
9. The atomic at the retirement pointer, or the one a fill is held for, goes ahead of loads and
   before any other ready atomic.
10. The drain write goes ahead of snoop and victim reads, so a pin lasts a few cycles.
11. ``l2_fill_ready`` is low while a tag read-modify-write of the set is open.
12. An invalidating snoop compares the load queue when its main-tag write lands, not at the
    duplicate-tag lookup.
13. A stale compare stage asks for one read and waits for its row, and asks again only if the
    read was not taken. A tag write granted in the cycle that row arrives leaves the result
    stale, because the row was read before the write.
14. A load replays on an invalidating snoop to its line only once the snoop has passed its
    lookup. A load that performed earlier is flagged at the snoop's main-tag write or by its miss
    check.


Results
-------

.. list-table::
   :header-rows: 1

   * - Model
     - Size
     - States
     - Rules fired
     - Time (4 threads)
     - Result
   * - Messages
     - 1 line, store queue 2, channel 3
     - 59,844
     - 210,888
     - under 1 s
     - no error
   * - Pipeline
     - 1 set, 2 ways, 3 lines, 3 accesses, 1 snoop
     - 27,073,821
     - 70,764,092
     - 188 s
     - no error
   * - Pipeline, two snoops
     - 1 set, 2 ways, 3 lines, 2 accesses, 2 snoops, 1 line present at reset or none
     - 18,668,650
     - 46,953,250
     - 94 s
     - no error

Before the snoop unit took one snoop a cycle, the pipeline model had a single snoop stage and
explored 15,886,112 states in 125 to 140 s. The read and compare stages hold each snoop two
cycles longer, which accounts for most of the growth.

The checker self-test removes one rule at a time. The mutant that ``make model`` runs is marked.

.. list-table::
   :header-rows: 1

   * - Model
     - Mutant
     - Rule removed
     - Result
   * - Messages
     - 1 (make model)
     - no snoop before the fill is accepted
     - ownership invariant
   * - Messages
     - 2
     - hold-off limit
     - deadlock
   * - Messages
     - 3
     - fill hold
     - atomic progress bound
   * - Messages
     - 4
     - a waiting snoop blocks a new lock
     - atomic progress bound

.. list-table::
   :header-rows: 1

   * - Mutant
     - Rule removed
     - One snoop
     - Two snoops
   * - 1
     - snoop compares the load queue at the main-tag write (compares at its decision instead)
     - load retires stale
     - load retires stale
   * - 2
     - drain raised after a partial-overlap replay
     - watchdog
     - watchdog
   * - 3
     - late store flags a younger executed atomic
     - atomic returns stale
     - atomic returns stale
   * - 4
     - a duplicate-tag read of the parked set takes the pending-write row
     - snoop lookup invariant
     - snoop lookup invariant
   * - 5
     - atomic result only with no older store in the queue
     - atomic returns stale
     - atomic returns stale
   * - 6
     - invalidating snoop miss compares the load queue
     - not caught
     - not caught
   * - 7
     - late store check of younger performed loads
     - load retires stale
     - load retires stale
   * - 8
     - fill hold
     - not caught
     - not caught
   * - 9
     - victim eviction flags loads of the victim line
     - not caught
     - not caught
   * - 10
     - a tag write grant makes the kept lookup stale
     - snoop lookup invariant (make model)
     - snoop lookup invariant
   * - 11
     - a stale compare stage reads ahead of the read stage
     - not caught
     - watchdog (make model)
   * - 12
     - the read stage moves on only after its own read
     - compare stage without a lookup
     - compare stage without a lookup
   * - 13
     - a tag write in the cycle a row arrives leaves the result stale
     - snoop lookup invariant
     - snoop lookup invariant

Mutant 8 is not caught because a bounded number of snoops cannot starve an atomic, and the
message model catches the same removal. Mutant 11 needs a snoop waiting in P, so only the run
with two snoops can catch it. Mutants 6 and 9 are each covered by the other rule, because another
core writes a line only after the L2 has snooped it, so a load that read an evicted line is
flagged either when the victim leaves or when the snoop misses. With both removed the checker
finds a load that retires stale. We keep both rules, since the second one costs nothing and the
bench can observe either. Mutant 4 on the main tag's pending-write register instead of the
duplicate's is not caught, because loads replay on any open read-modify-write and the next one
waits for both writes, so nothing reads the main register while it is pending.

The checker found no error in the snoop unit that takes one snoop a cycle. Mutants 4, 10 and 13
show that the lookup check sees a row read before a tag write, whichever of the three rules
lets it through.


Counterexamples
---------------

Each counterexample below was found by the checker while the models were written, and led to
one of the decisions above. Each should become a bench test.

.. list-table::
   :header-rows: 1

   * - #
     - Model
     - Trace
     - Fix
     - Bench test
   * - 1
     - Messages
     - An atomic locks the line, a snoop waits on it, and the hold-off limit flushes the atomic. The core reissues the atomic, which locks the line again before the snoop is served. The flush repeats without end.
     - Decision 5
     - case ``atomic_holdoff_relock`` of ``+test=atomics``: hold-off flush, atomic reissued at once, snoop response due before the atomic's result
   * - 2
     - Messages
     - A load misses shared while an atomic waits behind it. The fill hold goes to the load, the load uses the line, and a snoop takes the line before the atomic executes. Repeated loads and snoops starve the atomic.
     - Decision 6
     - case ``atomic_contended`` of ``+test=atomics``: load and atomic to one line, invalidating snoops to it every few cycles, atomic result under a watchdog
   * - 3
     - Pipeline
     - Store, atomic and store to one line, load stream. The retired store holds the fill for its line but never gets a free cycle to drain, so the atomic behind it cannot return its result.
     - Decision 8 (fill held for the store, atomic at the retirement pointer)
     - case ``atomic_behind_store`` of ``+test=atomics``: store then atomic to one line with a load every cycle, atomic result under a watchdog
   * - 4
     - Pipeline
     - Atomic, store and store to one line, load stream. Both store-queue entries are retired and the third store cannot enter, because the drain gets no free cycle.
     - Decision 8 (store queue full)
     - case ``sq_full_stream`` of ``+test=directed``: store queue filled with retired stores with a load every cycle, next store accepted under a watchdog
   * - 5
     - Pipeline
     - Load, atomic and atomic, load stream. The fill for the younger atomic's line is held for it, but the pick took the older ready atomic first, which may only run in a free cycle, so neither ran and the hold never ended.
     - Decision 9
     - case ``atomic_held_fill`` of ``+test=atomics``: two atomics to two lines with a load every cycle, fill of the younger one first
