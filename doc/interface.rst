=====================
Latina-LSU interface
=====================

Latina-LSU (top module ``latina_lsu``) is the load-store unit of one core. It takes one
load and one store or atomic per cycle from the core on its west edge, returns load
results and ordering replays on its east edge, talks to the L2 partition and its snoops on
the north edge, and holds configuration, clocks, resets and test on the south edge. This
document gives what can be seen at those ports. The block has one parameter, ``SQ_DEPTH``,
the number of store-queue entries (16 by default, legal from 16 to 32). Nothing at the
ports depends on it except how many stores can be waiting.

All core-side channels run on ``clk`` (1.25 ns). The configuration port runs on
``ctrl_clk``, a clock at half that rate made inside the block. "Edge" below always means a
rising edge of ``clk`` unless ``ctrl_clk`` is named, and "cycle" a ``clk`` period.


Ports
=====

Widths are in bits. Every ready and valid output comes from a flop.

Clocks, resets and test (south)
-------------------------------

================  ====  =====  ===========================================================
Port              Dir   Width  Meaning
================  ====  =====  ===========================================================
clk               in    1      core clock, 1.25 ns
rst_n             in    1      core reset, active low, asynchronous at the pin
ctrl_rst_n        in    1      control reset, active low, asynchronous at the pin
ctrl_clk_phase    in    1      high in every other core cycle, selects the ``ctrl_clk`` pulses
scan_clk          in    1      scan shift clock, 10 ns, asynchronous to ``clk``
test_mode         in    1      1 in scan shift and scan capture
scan_en           in    1      scan enable, and test enable of every clock gate
scan_in           in    16     scan chain inputs
scan_out          out   16     scan chain outputs
================  ====  =====  ===========================================================

Load request (west)
-------------------

================  ====  =====  ===========================================================
Port              Dir   Width  Meaning
================  ====  =====  ===========================================================
ld_valid          in    1      load request valid
ld_ready          out   1      load request taken at this edge if ``ld_valid`` is high
ld_addr           in    36     physical byte address, bits [2:0] are ignored
ld_age            in    8      program age
ld_mask           in    8      bytes of the doubleword ``ld_addr[35:3]`` (bit i is byte i), never 0
================  ====  =====  ===========================================================

Store and atomic request (west)
-------------------------------

================  ====  =====  ===========================================================
Port              Dir   Width  Meaning
================  ====  =====  ===========================================================
st_valid          in    1      store or atomic valid
st_ready          out   1      request taken at this edge if ``st_valid`` is high
st_addr           in    36     physical byte address, bits [2:0] are ignored
st_age            in    8      program age
st_mask           in    8      bytes written, never 0 (atomics use 8'h0F, 8'hF0 or 8'hFF)
st_data           in    64     store data or atomic operand, in the byte lanes of the doubleword
st_op             in    4      operation, see `Atomics`_ (0 is a plain store)
================  ====  =====  ===========================================================

Retirement and flush (west)
---------------------------

================  ====  =====  ===========================================================
Port              Dir   Width  Meaning
================  ====  =====  ===========================================================
rob_retire_age    in    8      age of the oldest unretired instruction
rob_flush_valid   in    1      flush, one cycle per flush
rob_flush_age     in    8      every access at this age or younger is removed
================  ====  =====  ===========================================================

Load result and ordering replay (east)
--------------------------------------

================  ====  =====  ===========================================================
Port              Dir   Width  Meaning
================  ====  =====  ===========================================================
ldr_valid         out   1      load or atomic result valid, one cycle per result
ldr_age           out   8      age of the load or atomic
ldr_data          out   64     data, zero outside the access's mask and zero on a replay
ldr_replay        out   1      1 when the load returns no data and must be issued again
ldr_cause         out   3      replay cause, see `Load results`_ (0 when ``ldr_replay`` is 0)
ord_valid         out   1      ordering replay, one cycle per report
ord_age           out   8      the core must flush from this age on and issue it again
================  ====  =====  ===========================================================

These two channels have no ready. The core takes every result.

L2 miss request, fill and writeback (north)
-------------------------------------------

================  ====  =====  ===========================================================
Port              Dir   Width  Meaning
================  ====  =====  ===========================================================
l2_req_valid      out   1      miss request valid
l2_req_ready      in    1      request taken at this edge
l2_req_addr       out   30     line address (address bits [35:6])
l2_req_id         out   2      miss table entry, 0 to 3
l2_req_excl       out   1      1 when ownership is wanted (store, atomic, upgrade from S)
l2_fill_valid     in    1      fill beat valid
l2_fill_ready     out   1      beat taken at this edge
l2_fill_id        in    2      miss table entry that the fill answers
l2_fill_beat      in    2      beat 0 to 3, row of the line (address bits [5:4])
l2_fill_data      in    128    beat data, byte i of the row in bits [8i+7:8i]
l2_fill_state     in    2      granted state, 1 S, 2 E, 3 M (0 is not used)
l2_wb_valid       out   1      writeback or snoop data beat valid
l2_wb_ready       in    1      beat taken at this edge
l2_wb_addr        out   30     line address
l2_wb_beat        out   2      beat 0 to 3
l2_wb_data        out   128    beat data
l2_wb_snoop       out   1      1 for data answering a snoop, 0 for a dirty victim
================  ====  =====  ===========================================================

Snoop request and response (north)
----------------------------------

================  ====  =====  ===========================================================
Port              Dir   Width  Meaning
================  ====  =====  ===========================================================
snp_req_valid     in    1      snoop valid
snp_req_ready     out   1      snoop taken at this edge
snp_req_addr      in    30     line address
snp_req_type      in    2      0 share (M or E to S), 1 invalidate (to I), 2 and 3 act as 1
snp_resp_valid    out   1      snoop response valid, responses in snoop order
snp_resp_ready    in    1      response taken at this edge
snp_resp_hit      out   1      the line was present
snp_resp_dirty    out   1      the line was M and its data went out on ``l2_wb_`` first
================  ====  =====  ===========================================================

Configuration, AXI4-Lite slave (south, on ``ctrl_clk``)
-------------------------------------------------------

================  ====  =====  ===========================================================
Port              Dir   Width  Meaning
================  ====  =====  ===========================================================
cfg_awvalid       in    1      write address valid
cfg_awready       out   1      write address ready
cfg_awaddr        in    12     write byte address, bits [1:0] ignored
cfg_wvalid        in    1      write data valid
cfg_wready        out   1      write data ready
cfg_wdata         in    32     write data
cfg_wstrb         in    4      write byte strobes
cfg_bvalid        out   1      write response valid
cfg_bready        in    1      write response ready
cfg_bresp         out   2      always 0 (OKAY)
cfg_arvalid       in    1      read address valid
cfg_arready       out   1      read address ready
cfg_araddr        in    12     read byte address, bits [1:0] ignored
cfg_rvalid        out   1      read data valid
cfg_rready        in    1      read data ready
cfg_rdata         out   32     read data
cfg_rresp         out   2      always 0 (OKAY)
================  ====  =====  ===========================================================

There are no protection signals.


Handshakes
==========

A transfer takes place at every edge at which valid and ready are both high. The sender
must hold valid, and keep the payload unchanged, until the transfer is taken. This holds on
every channel in both directions, with one exception: the core may drop a load or store
request that has not been taken once a flush has removed its age. A ready never depends
combinationally on the valid that it answers, and it may be high while nothing is offered.
Ready outputs of the block are low in these cases:

=================  ===============================================================================
Ready              Low when
=================  ===============================================================================
ld_ready           core reset or tag walk, all 40 load-queue entries in use, one cycle to make room for an atomic result or for a favoured atomic's read, the cycle after edge f+1 of a flush sampled at edge f
st_ready           core reset or tag walk, all ``SQ_DEPTH`` store-queue entries in use, the cycle after edge f+1 of a flush sampled at edge f
snp_req_ready      core reset or tag walk, or both entries of the snoop unit's input buffer in use
l2_fill_ready      core reset or tag walk, a tag read-modify-write of a set with a fill due is open, a store or atomic for which a fill is held is about to use its line, or the beat cannot be written yet
cfg_awready        control reset, or a write already in progress
cfg_wready         control reset, or a write already in progress
cfg_arready        control reset, or a read already in progress
=================  ===============================================================================

A set has a fill due from the transfer of its miss request on ``l2_req_`` until the last beat
is taken, so this holds before the first beat too. A snoop that changes the state of another
line in such a set opens a read-modify-write of the set between its transfer and its
response, and ``l2_fill_ready`` is low in at least one cycle of that time.

A load-queue entry is in use from the load's transfer until the load retires, returns a replay
or is flushed. A flagged load that replays keeps its entry until its report, or until the
report of an older age that covers its flag (see `Ordering replay`_). Otherwise a replay
result frees its entry at once: with the other 39 entries in use and none of the other cases
of the ready table, ``ld_ready`` is high in the second cycle after the cycle in which
``ldr_valid`` shows the replay. Outside reset and the tag walk, ``ld_ready`` is never low for
more than 8 consecutive cycles while at least two load-queue entries are free.

The configuration slave accepts the write address and the write data in either order and
returns the write response once it has both. It handles one write and one read at a time.
Valid and ready outputs are never unknown once the reset has been applied. Other outputs
have no meaning while their valid is low.


Ages and retirement
===================

Ages are 8 bits and modular. Age a is older than age b when (a - b) mod 256 is 128 or
more. The core keeps every age in flight within a window of 128. An access is retired once
its age is older than ``rob_retire_age``. The retirement pointer only moves forward.

For a store or atomic taken on ``st_`` at edge s, ``rob_retire_age`` may name an age
younger than it only from the cycle after edge s+4 on. A load that the store flags is
reported, or covered by the report of an older age, by the cycle after edge s+3 (see
`Ordering replay`_), so the core has one cycle to act on it before the pointer can pass the
store.

A flush sampled at edge f (``rob_flush_valid`` high in the cycle before f) removes every
load, store and atomic whose age is ``rob_flush_age`` or younger, in every queue and
pipeline stage. Their queue entries are freed at edge f+1. Retired accesses are never
removed. Requests taken at edge f itself are not removed, because they are taken as the
first accesses after the flush. After edge f no ``ldr_`` or ``ord_`` output names a removed
access. A result shown in the cycle before edge f (the flush cycle itself) may still name
one, and the core drops it.


Load results
============

The load pipeline has five registers: I, A, T, M and O. A load taken at edge e is in I
after e, in A after e+1, in T after e+2, in M after e+3 and in O after e+4, so
``ldr_valid`` is high with its result in the cycle after edge e+4. This is the same for a
hit, a forwarded load and a replay, so a hit takes 4 cycles from I to O. Every load that
is taken gives exactly one result unless a flush removes it first, and load results leave
in the order the loads were taken.

A load performs in A, where it samples the store queue and reads the tags and data. It
sees every store and atomic that was taken at or before edge e+1. The youngest older store
or executed atomic that writes any byte of the load decides the result:

* If it writes every byte of the load, the load returns that entry's bytes (forwarding),
  whatever the state of the line.
* If it writes only some bytes, the load replays with cause 2.
* With the forwarding-off bit in CTRL set, any overlap replays with cause 2.

An older overlapping atomic that has not executed yet makes the load replay with cause 4.
Younger stores and atomics never affect a load. When no older store overlaps, the load
reads the cache. Bytes outside ``ld_mask`` read as zero in every case, and a replay
returns zero data.

The cause on a replay is the first in this list that applies.

=====  ===========================  ==========================================================================
Cause  Name                         Condition
=====  ===========================  ==========================================================================
4      older atomic                 an older overlapping atomic has not executed
2      partial overlap              the youngest older overlapping store covers only part of the load, or forwarding is off
\-     (forwarded data)             the youngest older overlapping store covers the load, no replay
6      array slot conflict          the array slot in A went to a fill beat, a tag write, a drain write, a snoop or victim read, a favoured atomic or a raised drain
7      tag parity error             a way of the set read in A has a tag parity error
3      line pending                 fill beats are arriving for the line, a drain pins it, its set has an open tag read-modify-write, or an invalidating snoop to it is in progress
1      miss                         the line is absent, a miss request is made or merged with the one pending for the line
5      miss table full              the line is absent and all four miss table entries are busy with other lines (an entry is busy from the miss until its line has been installed and the hold after its fill has ended)
=====  ===========================  ==========================================================================

A load to a line held in S, E or M that none of these stops returns its data. A load never
replays for a locked line. After a miss the core issues the load again with the same age.

A tag parity error is checked on every tag read, in every way. The way is treated as
invalid, the error is logged in PARITY_LOG if that register is empty, and the way is
invalidated in both tag macros. Its data is lost, because the tag cannot be trusted, so the
reissued load misses. Loads, stores and atomics never see data from a way with a parity
error.

When one read finds several ways in error, the lowest-numbered way is logged and scrubbed
first. The scrub reads the set again before it writes, so each way in error is found by the
scrubs in turn and the whole set is cleaned without further loads. Each scrub is a tag write,
and loads in A can replay with cause 6 while they go on. Once the scrubs of a set have ended
(at most 80 cycles after the error for eight ways), a read of that set finds no parity error,
so a later load there logs nothing and never replays with cause 7. An error that a read finds while the
scrub of an earlier error waits for the tag engine is neither logged nor scrubbed at that
time. It is found again by the next read of its set after that scrub, and logged then if
PARITY_LOG is empty. For example, with PARITY_LOG cleared while the scrub of set 5 waits, an
error in set 9 read in that time is not logged, and the scrub's own read of set 5 is logged
instead.


Stores and the drain
====================

A store is written into its store-queue entry at the edge at which it is taken, so every
load that enters A after that edge sees it (a load taken at the edge before, or later).
Stores and loads arrive in any order of age. A store retires with ``rob_retire_age`` and is then written into the cache by the
drain, oldest retired store first, so stores become visible to snoops and to the L2 in age
order. The drain reads the row and writes it back with the new bytes, because the macros
have no write mask. The write follows the read within 4 cycles, and the line is pinned
between them (loads to it replay with cause 3, snoops and victim choice wait). The drain
write takes the array slot ahead of snoop and victim reads, so a pin never waits on them.
The entry leaves the store queue when the write lands, so until then loads forward from it.

A store needs its line in E or M. If the line is absent or in S, the store asks for it with
``l2_req_excl`` = 1 (a line in S is upgraded by a new fill) and drains once it holds it.
Stores to a line that a snoop takes away ask again.

Other misses of the store's set can delay its request. For example, when another miss holds
the way of the store's line in S pending (see `L2 channels`_), the upgrade waits until that
miss's line has been installed and its hold has ended, and the request and its outcome are
then the same. Misses in other sets never hold a request back in this way. In the plain
case the upgrade of a line in S goes out soon after the retirement. For a store retired at
edge r (the first edge at which its age is older than ``rob_retire_age``), ``l2_req_valid``
is high with the request in the cycle after edge r+14 or earlier. The plain case is the
following:

* The store is the only retired store left to drain, and no atomic is in the store queue.
* A miss table entry is free, and no other line of the store's set has one. Misses in other
  sets may be waiting for their fills.
* From 100 cycles before edge r until the request, no load or atomic is taken, no snoop is
  taken or waits for its response, no fill beat is taken, ``l2_wb_valid`` stays low, no
  other request is on ``l2_req_`` and no tag parity error is found.

Outside the plain case the time is not bounded. A load in every cycle, for example, can keep
the drain from starting.

Stores normally drain only in cycles in which no load takes the array slot, so a load every
cycle keeps its full rate. The drain goes ahead of loads (a load in A then replays with
cause 6) while any of these holds:

===========================================================  =================================================
Condition                                                    Until
===========================================================  =================================================
a load replayed with cause 2                                 no retired store is left in the store queue
the store queue is full and holds a retired store            the store queue is no longer full
the atomic at the retirement pointer waits for older stores  no older store is left
a snoop waits for the line of a retired atomic               that atomic has drained and freed its lock
a just-filled line is held for a waiting retired store       that store has drained or the fill hold has ended
===========================================================  =================================================

A drain that does not go ahead of loads waits for a free array slot for a few cycles after
its lookup, then gives its pin back and starts again later. How long it waits is free, and
so is the cycle in which such a store lands, because a store that must land by a given time
always meets one of the conditions in the table above.

A drain that goes ahead of loads asks for the array slot in four cycles after its lookup
before it gives its pin back. Only a fill beat written into its way, a snoop or victim read
or the read of an atomic for which a fill is held can take the slot from it in that time, so
up to three such cycles in a row delay its write, and the answer to a snoop waiting on its
pin, by those cycles only. For example, when the lines of a store and of another fill are
each the first line of an empty set, both are in way 0, and fill beats that take the slot in
two of the drain's cycles make the store land two cycles later. A store for which a fill is
held has its lookup taken ahead of every other request for the tags, no fill beat is taken
while it looks its line up and asks for the slot, and its read goes ahead of snoop and
victim reads, so only the read of an atomic for which a fill is held can take one of its
cycles.


Atomics
=======

Atomics arrive on ``st_`` with a non-zero ``st_op`` and take a store-queue entry like a
store. The operand is in the byte lanes given by the mask. A mask of 8'h0F or 8'hF0 makes
a 4-byte atomic on that word, and 8'hFF an 8-byte atomic. An atomic ``st_op`` with any other
mask, and ``st_op`` values 10 to 15, act as a plain store.

======  =====  ================================================
st_op   Name   New value
======  =====  ================================================
0       store  (plain store)
1       swap   operand
2       add    old + operand, modulo 2^32 or 2^64
3       and    old AND operand
4       or     old OR operand
5       xor    old XOR operand
6       smin   smaller of old and operand, signed
7       smax   larger of old and operand, signed
8       umin   smaller of old and operand, unsigned
9       umax   larger of old and operand, unsigned
======  =====  ================================================

An atomic executes before it retires, once its line is held in E or M and a lock entry is
free. The last free entry of the 4-entry lock table is kept for the atomic at the
retirement pointer. With the "atomics only when oldest" bit in CTRL set, an atomic executes
only at the retirement pointer with no older store in the store queue. Execution reads the
old value through the store-queue match exactly as a load does (forwarding on full cover,
waiting on a partial overlap or on an older unexecuted atomic), computes the new value,
writes it into the atomic's store-queue entry, where later loads can forward from it, and
locks the line.

Two atomics are favoured: the one at the retirement pointer, and one for which a just-filled
line is held (see `L2 channels`_). A favoured atomic takes the array slot ahead of loads
(a load in A then replays with cause 6) and executes before any other atomic that is ready.
An atomic for which a fill is held gets the slot at its first try. While it waits to be
taken, the tag engine starts no read-modify-write and ``l2_fill_ready`` falls, and it is taken
only after two cycles of waiting, so no fill beat, tag write, snoop or victim read or drain
access takes its cycle. Other atomics execute only in cycles that no load wants.

An atomic does not lock a line for which a snoop is waiting, unless the line's fill is held
for that atomic. So an atomic that the hold-off limit flagged, and that the core issues again
at once, finds the waiting snoop answered before it can lock the line again. A fill held for
another access of the line (a load or a store) does not let the atomic lock. A snoop is
waiting from the edge at which it is taken until its response, so an atomic taken after a
snoop to its line that hits executes only after a new request has brought the line back in E
or M.

The result is the old value, returned on ``ldr_`` with the atomic's age, ``ldr_replay`` 0,
cause 0 and zero outside the mask. It is returned only when the atomic has executed, its age
equals ``rob_retire_age`` and no older store remains in the store queue, and then within 8
cycles. It leaves in a cycle in which no load result is due, and ``ld_ready`` is held low
for one cycle to make that gap when loads arrive every cycle. The core then retires the
atomic, it drains as the oldest store, and the lock is freed when its write lands.

An atomic either returns its result or is reported on ``ord_``, never both. An atomic
reported on ``ord_`` waits for the flush. A flush removes an unretired atomic at once, with
its store-queue entry and its lock.

A lock holds off snoops to the line and keeps the line from being chosen as a victim. This
holds also for a lock taken in the cycles in which a miss in the set chooses its victim: the
miss then chooses again. A lock never makes a load replay.

An atomic waits only for events on its own line. A fill, snoop or victim writeback of another
line does not hold it up, and neither does a flush that removes only younger accesses, even one
that arrives while the atomic executes. So an atomic at the retirement pointer whose line is
held in E or M, with no older store in the store queue and a lock entry free, returns its result
within 24 cycles of its transfer, even while the L2 holds ``l2_wb_ready`` low for another line's
victim or the core flushes younger ages in that time.

A younger load forwards the atomic's new value from the store queue, and an older load reads
the cache, which still holds the old value.


Ordering replay
===============

A report on ``ord_`` tells the core to flush from ``ord_age`` on and issue those accesses
again. These events flag an access:

===============================================  ==========================================================================
Event                                            Flags
===============================================  ==========================================================================
a store or atomic is taken on ``st_``            every younger, performed, unretired load that shares a byte with it in the same doubleword
an atomic computes its result                    the same loads, compared with its bytes
a store or atomic is taken on ``st_``            a younger atomic that has executed on the same doubleword and not returned its result
an invalidating snoop (hit or miss)              every performed, unretired load of the line, compared at the snoop's tag write, or in the cycle after the snoop's decision when it misses
a victim line is evicted                         every performed, unretired load of the victim line
a snoop held off longer than HOLDOFF_LIMIT       the oldest atomic locking the line that has not returned its result
a full queue without retired entries             its youngest entry (after FULL_TIMEOUT cycles with its ready low)
===============================================  ==========================================================================

No other event flags an access. Each event compares the whole address: a store, an atomic or
an atomic's result flags only loads of its own doubleword (``ld_addr[35:3]`` equal), and a
snoop or an eviction only loads of its own line (bits 35 to 6 equal). For example, an atomic at
0x0_0028_0690 never flags a load at 0x1_0028_0690.

A load is performed from the edge at which it enters A until it retires, returns a replay
or is flushed, whatever its result turns out to be. A load that has returned a replay is
performed again only when it enters A again, so no event flags it while the core waits to
issue it. For example, an invalidating snoop to the line of a load that replayed with cause 2
flags nothing until that load is taken again, whichever load-queue entry it held. So an older overlapping store taken at
edge e+2 or later flags a load taken at edge e, and one taken at edge e+1 or before is seen
by the load instead. A load flagged before its replay result leaves is still reported, or
covered by the report of an older age, and it keeps its load-queue entry until then.

One age is reported per cycle, the oldest flagged one first, so of the loads that one event
flags the oldest is named. The oldest flagged access is reported within 3 cycles after the
edge of the event that raised it, so for a store taken at edge s its report is in ``ord_`` no
later than the cycle after edge s+3. A flag on a younger access raised in that time waits
behind the older report and is covered by it.

Age order is kept by program age, not by the load-queue entry that a load takes. Loads may
be taken in any order of age, and the oldest flagged load and the youngest load of a full
queue are found in whichever entries they sit.

Only some of these events show at the ports at the edge that raises the flag. A report must
fall in these windows:

===============================  ================================================================================================================
Event                            Report
===============================  ================================================================================================================
store or atomic taken at s       after edge s, no later than the cycle after edge s+3
atomic computes its result       between the atomic's transfer and 3 cycles after its result
invalidating snoop               between the snoop's transfer and 3 cycles after its response
victim eviction                  no later than the cycle after the set's miss request is first offered, and earlier only while that request waits
hold-off                         no earlier than HOLDOFF_LIMIT cycles after the held snoop's transfer, and no later than HOLDOFF_LIMIT + 12 cycles after the latest of its transfer, the response of the snoop ahead of it and the last lock of its line, before its response
full queue                       while the queue has been full for FULL_TIMEOUT cycles or more
===============================  ================================================================================================================

An eviction is flagged when the victim's tag is written invalid, before the miss that chose the
victim can offer its request. That request can wait behind other requests for as long as the L2
holds ``l2_req_ready`` low, so the report may come long before it. From 2 cycles before the
report until the set's miss request is first offered, ``l2_req_valid`` is never low in two
consecutive cycles, except while an invalidating snoop to a line of that set waits for its
response. The exception is needed because a request for the snooped line itself goes out only
after the snoop's last data beat. A dirty victim is written back before its tag is written
invalid, so its writeback always precedes the report. For example, when ``l2_req_ready`` stays
low for 40 cycles from the report on while three other requests wait ahead of the set's request,
the report comes more than 40 cycles before that request, and ``l2_req_valid`` stays high all the
while.

A reported age holds back every flag at or younger than it until the core flushes from that
age or the age retires. This includes flags raised by events at the edge at which the age
retires. Those flags are then dropped, because the core's flush removes their
accesses. A flag is also dropped when its access is flushed. A snoop or eviction flag may be
dropped when its load retires first, which is harmless because every older access has then
completed. A report may name an age that the core retired in the last two cycles.

The core must flush from ``ord_age`` before it retires that age or any younger one. If it
has already retired ``ord_age``, it flushes from its oldest unretired age instead. With the
rule in `Ages and retirement`_ this catches every late store. A load that a store taken at
edge s flags is younger than the store, so it cannot retire before the cycle after edge s+4,
and the report for it or for an older age has been seen a cycle earlier.

For example, in the cycle in which a store of age 9 taken at edge s flags load 12, a snoop
flags load 5. Only load 5 is reported, in the cycle after edge s+3 at the latest. If load 5
is still unretired, the core flushes from 5, which removes the store and load 12. If load 5
has just retired, the core flushes from its oldest unretired age, which is at or before the
store.


L2 channels
===========

A load miss sends ``l2_req_excl`` = 0, and a store or atomic that needs ownership sends 1.
A load miss to a line that a store or atomic in the store queue waits to own also sends 1.
Each request takes one of four miss table entries, whose number is ``l2_req_id``. There is
at most one entry per line. A load miss to a line that already has an entry merges with it.
A request is raised to ``l2_req_excl`` = 1 while it is not yet offered, whenever the oldest
retired store or the oldest atomic that has not executed comes to wait for its line, and the
fill is then held for that store or atomic. For example, a load misses while every miss
request ahead of it waits on ``l2_req_ready``, and a store to the same line retires before the
load's request is offered: the request goes out with ``l2_req_excl`` = 1. A store or atomic
that needs ownership once a shared request for its line has been offered waits for that fill
and then asks again.

Before a request is sent a victim way is chosen in the set, skipping locked, pinned and
pending ways, a line held after its fill and a way whose line a snoop is still reading out.
These ways are called blocked here, and the others free. A way is pending from the end of the
lookup in which a miss takes it, as its victim or as the way of its own line in S that it
upgrades, until its line has been installed and the hold after the fill has ended. A miss that
is still looking its set up, or looks it up again, holds no way, so the way that its miss
table entry took for an earlier line is free for every choice, its own included. A load hit
and the install of a filled line both count as a use of the way, and only uses in the set
itself count, so the line used last in a set is never the next victim of that set. If every
way is blocked, the request waits.

Each set keeps a pseudo-LRU tree of seven bits, which the tag walk clears. Bit 0 picks a half
of the set (0 for ways 0 to 3, 1 for ways 4 to 7), bits 1 and 2 pick a pair in the lower and
the upper half, and bits 3 to 6 pick a way in the pairs 0-1, 2-3, 4-5 and 6-7. A use of way w
sets the three bits on its path to point away from w. The tree's way is found by following
the bits from bit 0. The victim is the lowest-numbered invalid way if the set has one, else
the tree's way if it is free, else the lowest-numbered free way. A use of the set in the
cycles in which the miss looks the set up may or may not count for that choice. For example,
when the eight ways of an empty set are filled in order and each fill is used by its load,
every bit of the tree is 0 again. Uses of ways 0, 2 and 4 then make way 1 the victim, and
after the new line in way 1 is used the next victim is way 6. A dirty victim is
written back on ``l2_wb_`` (4 beats, ``l2_wb_snoop`` = 0) before the miss request goes out.
A clean victim is dropped silently.

The fill for an entry arrives as beats 0, 1, 2 and 3 in that order, and the beats of one
line are never interleaved with another line's. After the last beat the line is installed
in ``l2_fill_state`` in both tag macros. An exclusive request must be granted E or M. A
grant of S installs the line in S, and the store or atomic asks again.

On ``l2_wb_`` every line goes out as four beats in order (0 to 3), never interleaved with
another line. For a snoop the beats carry ``l2_wb_snoop`` = 1 and precede that snoop's
response.

After a fill, snoops to the line are held off until the line has been used once by the
oldest store or atomic waiting for it, or by the load that missed when no store or atomic
waits. The hold also ends after FILL_HOLD cycles or when that access is flushed. A held
store or atomic gets the array slot within that time.

The hold passes to a store or atomic that asks for the line while its request is not yet
offered, even when a load's miss made the request. A store that has not asked by the last
beat does not count as waiting. A retired store for which the line is held drains ahead of
loads, within 24 cycles after the last beat when no other drain, snoop or fill is in
progress. Once the hold ends, by that use, by a flush of the access or after FILL_HOLD
cycles, a snoop that waits only for the hold is answered within 40 cycles, provided that
``l2_wb_ready`` and ``snp_resp_ready`` are high and no fill beat arrives. A snoop held only
by the hold of a clean line that its access does not use is answered no earlier than
FILL_HOLD cycles and no later than FILL_HOLD + 16 cycles after the edge at which the last
beat is taken, when no other snoop waits and no fill beat or drain of the set comes in that
time. With the reset value of 16 and the last beat taken at edge b, the response is valid after
edge b+26 for a snoop that changes the line's state and after edge b+22 for one that changes
nothing.

The L2 must follow three rules, and the testbench's L2 model obeys them:

* It takes the block's transfers on ``l2_req_``, ``l2_wb_`` and ``snp_resp_`` in the order
  of their handshakes, as one stream. So a dirty victim written back before a snoop response
  is seen by the L2 before that response.
* It sends no snoop for a line from the first fill beat of that line to this block until the
  last beat has been taken.
* It takes a miss request while it waits for a snoop response, and it serves a waiting
  request from this block before it starts a new job for another core on the same line.

Together with the hold-off limit, these rules keep the block and the L2 moving when a snoop
waits on a lock while an older access of this block waits on the L2.


Snoops
======

The snoop unit reads the duplicate tag for every snoop. A snoop that misses there, or that
hits and changes nothing, uses no array slot. Responses go out in snoop order.

With ``snp_resp_ready`` high, snoops that miss, or hit and change nothing, are taken and
answered at one a cycle, back to back, to any sets and to one set or line. The response of a
snoop taken at edge s is valid after edge s+3. Only these hold the stream:

* A tag write (a fill install, a drain's state change, a snoop's state change or a parity
  scrub) takes the duplicate tag for one cycle, so the stream loses that cycle.
* A snoop whose line is held off, as listed below, waits with its lookup result kept. The
  snoops behind it wait too, and ``snp_req_ready`` falls once both entries of the input buffer
  are in use.
* A hit that changes the state waits for the tag engine (its read, then the write of both
  tag macros), and an M line sends its four data beats before the response.
* A waiting snoop whose set gets a tag write looks its set up again, which takes two cycles,
  so a tag write can cost a stream of snoops to its own set up to four cycles.

A snoop taken at edge s that changes the state of a clean line (a share of an E line, or an
invalidate of an S or E line) has its response valid after edge s+7, when the tag engine is
idle, ``snp_resp_ready`` is high and no other snoop, fill, drain, miss or atomic for which a
fill is held waits. A snoop may also wait while an atomic to its line is executing, from the
cycle the atomic reads the line until it has locked the line or given up, and the order of
the two is free. Either the atomic locks first and the snoop is held off as for any lock, or
the atomic gives up and asks for the line again after the snoop's answer.

===========  ==========  ===============  ===============  ==============================
Snoop type   Line state  New state        Data on l2_wb    Response hit, dirty
===========  ==========  ===============  ===============  ==============================
share        I           I                none             0, 0
share        S           S                none             1, 0
share        E           S                none             1, 0
share        M           S                4 beats          1, 1
invalidate   I           I                none             0, 0
invalidate   S or E      I                none             1, 0
invalidate   M           I                4 beats          1, 1
===========  ==========  ===============  ===============  ==============================

A snoop waits while its line is locked, pinned by a drain, being filled, held after a fill or
written back as a victim, or while an open tag read-modify-write of its set is for its own
line, installs a line or scrubs a way. It then acts on the line's state at that time. A
waiting snoop blocks the ``snp_req_`` channel only once both entries of the input buffer are
in use. Up to six snoops can be unanswered (two in the input buffer, one in each stage, two
responses), and a tag write that delays the read stage can fill the buffer with three. A snoop
held off by a lock whose atomic has not returned its result flags that atomic, and the report
comes no earlier than HOLDOFF_LIMIT cycles after the snoop's transfer and no later than
HOLDOFF_LIMIT + 12 cycles after the latest of its transfer, the response of the snoop ahead
of it and the last lock of its line. Once the atomic has returned its result, the drain of
that atomic goes ahead of loads, and the snoop is answered within 32 cycles after the result,
provided that ``l2_wb_ready`` and ``snp_resp_ready`` are high, no fill beat arrives and no
earlier snoop is waiting.


Configuration registers
=======================

The registers are 32 bits wide at 12-bit byte addresses. Unmapped addresses read 0 and
ignore writes. Every response is OKAY. Bits not listed read 0. A write with all strobes
low changes nothing. Otherwise a read-write register takes the strobed bytes.

===========  =============  ==============  ======  ====================================================
Offset       Name           Reset           Access  Contents
===========  =============  ==============  ======  ====================================================
0x000        CTRL           0               RW      bit 0 store forwarding off, bit 1 atomics only when oldest
0x004        HOLDOFF_LIMIT  256             RW      [15:0] cycles a snoop is held off before the atomic is flagged
0x008        FULL_TIMEOUT   64              RW      [15:0] cycles of a full queue before its youngest entry is flagged
0x00C        FILL_HOLD      16              RW      [7:0] cycles a just-filled line is held from snoops
0x010        PARITY_LOG     0               RW1C    bit 31 valid, [8:3] set, [2:0] way, writing 1 to bit 31 clears it
0x014        ID             32'h4C53_0001   RO      block identity
0x100-0x11C  counters       0               RO      see below, a write of any value clears the counter
===========  =============  ==============  ======  ====================================================

A HOLDOFF_LIMIT or FULL_TIMEOUT of 0 acts as 1. A FILL_HOLD of 0 turns the fill hold off.

HOLDOFF_LIMIT must be longer than the time that the atomic at the retirement pointer needs
to return its result when nothing outside the block holds it back, that is with every older
store's line owned and no fill, snoop or request of this block outstanding at the L2. That
time covers the drain of the older stores, ahead of loads, and the 8 cycles of the result.
The block keeps it below 256 cycles at every ``SQ_DEPTH``, so the reset value is safe. A
shorter limit can flag the same atomic every time the core issues it again.

PARITY_LOG keeps the first error until it is cleared. Writing 1 to bit 31 clears the whole
register, set and way included. An error in the same cycle as the clear is logged.

The counters are 32 bits, wrap, and count in the core domain. A counter counts an event one
cycle after it: a transfer at edge e, or a result or report shown in the cycle before edge e,
is in the counter from edge e+1 on.

======  ================  =====================================================
Offset  Counter           Counts
======  ================  =====================================================
0x100   loads accepted    transfers on ``ld_``
0x104   load hits         load results with ``ldr_replay`` 0 (atomics excluded)
0x108   load replays      load results with ``ldr_replay`` 1
0x10C   stores drained    store and atomic writes into the cache
0x110   snoops            transfers on ``snp_req_``
0x114   snoop hits        snoop responses with ``snp_resp_hit`` 1
0x118   ordering replays  reports on ``ord_``
0x11C   misses            transfers on ``l2_req_``
======  ================  =====================================================

A register write takes effect in the core domain no later than the ``ctrl_clk`` edge at
which ``cfg_bvalid`` rises. Accesses in flight at that time may use the old or the new
value. A running timer is compared with the current limit, so a lower limit can expire it at
once.


Clocks, resets and modes
========================

``ctrl_clk`` is ``clk`` passed through a clock gate whose enable is a flop loaded from
``ctrl_clk_phase`` at every edge. That flop has no reset. When ``ctrl_clk_phase`` is high in
the cycle before edge n, the ``clk`` pulse that starts at edge n+1 passes, so ``ctrl_clk``
rises at edge n+1 and falls half a ``clk`` period later (period 2.5 ns, high for 0.625 ns).
The chip's clock controller drives ``ctrl_clk_phase`` high in every other cycle, through
resets too, and the configuration bus master uses the same phase. Every ``cfg_`` port is
launched and sampled at ``ctrl_clk`` rising edges. ``ctrl_clk`` keeps running during
either reset.

Each reset is asynchronous at its pin and passes through a two-flop synchronizer in its
own domain. Every register inside resets synchronously.

.. list-table::
   :header-rows: 1
   :widths: 12 18 70

   * - Reset
     - Minimum low time
     - A reset of this domain alone
   * - rst_n
     - 4 ``clk`` cycles
     - Clears the load and store queues, the pipeline, the miss table, the locks and the
       snoop unit. Transfers in flight on ``ld_``, ``st_``, ``l2_`` and ``snp_`` are
       abandoned on both sides, since the core and the L2 share ``rst_n``. The counters
       clear and read 0 while it lasts. The configuration registers and an AXI transfer in
       flight are kept. The tag walk follows.
   * - ctrl_rst_n
     - 4 ``ctrl_clk`` cycles (8 ``clk`` cycles)
     - Returns the AXI slave and the configuration registers, PARITY_LOG included, to
       their reset values. An AXI transfer in flight is abandoned, since the bus master
       shares ``ctrl_rst_n``. Core traffic goes on and uses the reset values from then on.
       The counters keep counting.

Both resets may be low together, in any order. The minimum lengths cover the synchronizer
and one cycle of reset in every register. Counting the domain's own clock edges after the
reset pin falls, readies behind it are low after the third edge, and stay low until the
reset and, for ``rst_n``, the tag walk have ended. A transfer taken at one of those first
three edges is lost with the rest of that domain's state.

After ``rst_n`` rises, the block invalidates all 64 sets in both tag macros, one set per
cycle. During this tag walk ``ld_ready``, ``st_ready``, ``snp_req_ready`` and
``l2_fill_ready`` stay low, ``ldr_valid``, ``ord_valid``, ``l2_req_valid``, ``l2_wb_valid``
and ``snp_resp_valid`` stay low, and ``rob_`` inputs are ignored. The readies rise between
64 and 72 cycles after ``rst_n`` rises, and a request can be taken in the first cycle in
which its ready is high. The data macros are not cleared, since no line is valid.

==========  ===========  =========  =====================  ======================================
Mode        test_mode    scan_en    Clock at the root      Ports
==========  ===========  =========  =====================  ======================================
func        0            0 or 1     ``clk``                every functional port
shift       1            1          ``scan_clk``           ``scan_in`` and ``scan_out`` only
capture     1            0          ``clk``                functional ports at speed
==========  ===========  =========  =====================  ======================================

In ``func`` the clock selection is held by ``test_mode`` alone, so ``scan_en`` does not
touch the clock root, but it still selects the scan input of every register and opens every
clock gate. The chip must therefore hold ``scan_en`` low in normal operation. While
``scan_en`` is high in ``func``, every register loads its scan input, so no functional output
has a meaning and no functional result is defined. Its tree is
timed at the core clock in ``func`` so that a scan test can switch it at speed. In ``shift`` every register is on one of the 16
scan chains between ``scan_in[i]`` and ``scan_out[i]``, the clock gates pass every pulse,
and the other outputs toggle with the chains and must be ignored. The chains are stitched
after placement, have near-equal length, and invert, since the scan flop has only an
inverted output. In the RTL ``scan_in`` is unread and ``scan_out`` is tied low.


Requests that meet
==================

These tables give the outcome wherever two requests meet on one address or resource, or
say that the order is free. Load L is taken at edge e. A store overlaps L when it writes at
least one of L's bytes, and covers L fully when it writes all of them.

Loads and stores
----------------

===============================================  =============================================================================================
Case                                             Outcome
===============================================  =============================================================================================
older store taken at or before e+1, full         L returns the store's bytes
older store taken at or before e+1, partial      L replays with cause 2
older store taken at edge e, the same edge as L  as above, L sees the store
older store taken at e+2 or later, overlapping   L returns what it read and is flagged on ``ord_`` within 3 cycles
younger store, taken at any time                 no effect on L
store or atomic to another doubleword            no effect on L, however few address bits differ
several older stores overlapping                 the youngest of them alone decides
older store already drained                      L reads the new value from the cache
load and drain on one line                       L replays with cause 3 while the line is pinned, and the store forwards until its write lands
replaying loads and a retired store              after a cause 2 replay, retired stores drain ahead of loads until none is left
retirement pointer and a just-taken store        the core keeps the pointer behind the store for 4 cycles, and ``ord_`` reports within 3
full queue with no retired entry                 after FULL_TIMEOUT cycles its youngest entry is flagged on ``ord_``
===============================================  =============================================================================================

Atomic accesses
---------------

================================================  ==============================================================================================
Case                                              Outcome
================================================  ==============================================================================================
older atomic not executed, overlapping L          L replays with cause 4
older atomic executed, overlapping L              as an older store holding the new value
younger atomic, executed or not                   no effect, L reads the cache and never replays for the lock
late older store and an executed atomic           the atomic is flagged on ``ord_``, returns no result and waits for the flush
two atomics to one doubleword                     the younger forwards the older's new value, or waits for it
atomic and older retired stores                   the atomic may execute, and its result waits until those stores have drained
atomic whose line is snooped away before it runs  it asks for the line again, and the fill hold gives it one use
flush and atomic                                  the atomic, its entry and its lock go at once, no result follows, and a held-off snoop goes on
flush of younger ages and an atomic               the atomic goes on untouched, and its result keeps the bound of `Atomics`_
hold-off limit and atomic result in one cycle     either the result or the ``ord_`` report, never both
held-off snoop and unreturned atomics of a line   the oldest is flagged, whatever order they executed in and whichever lock entries they hold
miss whose victim choice meets a new lock         the locked line stays, and the miss takes another way or waits
atomic and another line's victim writeback        the atomic goes on, the writeback does not hold it up
================================================  ==============================================================================================

Snoops, fills and the drain
---------------------------

========================================  =============================================================================================================================
Case                                      Outcome
========================================  =============================================================================================================================
snoop and a store not yet drained         the snoop takes the line, and the store asks for it again
snoop and a drain in progress             the snoop waits for the write and then sees the new data
snoop and a locked line                   held off, an unreturned atomic is flagged after HOLDOFF_LIMIT cycles, a returned one drains ahead of loads
snoop and a load of the line              an invalidating snoop flags L if L performed before the snoop's tag write, otherwise L replays with cause 3 or misses
two snoops to one set or line             one after the other, with one open tag read-modify-write per set and responses in snoop order
snoop and a victim writeback of the line  the writeback finishes first, then the snoop answers hit 0
snoop to a line whose miss is pending     acts on the present state (absent answers hit 0, an S line waiting for an upgrade answers as S), the L2 sends none while beats are due
snoop and a just-filled line              held off as given in `L2 channels`_, then acts on the line's state
snoop waiting and a new lock of the line  the lock waits until the snoop is answered, unless the fill is held for that atomic
load and fill on one line                 L replays with cause 3 while beats arrive, and hits after the tag write
tag update in a set with a fill due       ``l2_fill_ready`` is low while the update is open, before the first beat too
load and a fill beat in one cycle         the beat takes the array slot, L replays with cause 6
fill and drain on one line                the drain waits for the fill's tag write, and a victim is never a pinned way
========================================  =============================================================================================================================

Flush, reset and configuration
------------------------------

===========================================  ========================================================================
Case                                         Outcome
===========================================  ========================================================================
flush and a request taken at the flush edge  the request is kept
flush and retired accesses                   retired accesses are never removed
reset and a transfer in flight               lost on both sides, see `Clocks, resets and modes`_
configuration write and traffic              in effect by the write response, accesses in flight may use either value
counter clear and an event in one cycle      the event may or may not be counted
counter read and events                      the counter as it stands in the cycle before the edge at which the read address is taken
PARITY_LOG clear and a new error             the new error is logged
parity error while a scrub waits             not logged then, found and logged by a later read of its set
===========================================  ========================================================================
