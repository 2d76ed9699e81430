=========================
Latina-LSU specification
=========================

Latina-LSU is the load-store unit of one core of a 64-core server processor, and the chip
carries 64 copies of it. It takes one load and one store or atomic per cycle from the
address-generation partition, answers loads from a 32 KB, 8-way data cache or from older
stores, keeps loads and stores in program order against snoops, and hands misses and dirty
lines to the L2 partition. It is built in ASAP7 as one flat, hardened block,
``latina_lsu``, with about 50,000 instances and 10 SRAM macros, in two speed grades of
800 MHz and 1 GHz. Each grade is signed off at its one level for timing and for static IR
drop under a power virus.

A flat block of this size places and times in minutes, and it keeps the paths that matter
most (the store-queue match and the way select) free of budgets between partitions. Since
each grade has only one level, the whole IR-drop limit belongs to it.

What the ports and registers show, with every rule that a testbench checks, is given in
the Latina-LSU interface document. This document describes how the design meets it. The
ordering and progress rules below, and the duties of the L2, were settled while the
protocol was model-checked, as described in the Protocol models document.


Function
========

A load arrives on the west edge with a 36-bit physical address, an 8-bit program age and a
byte mask within one doubleword. It takes a load-queue entry and goes down a fixed pipeline
of five registers. In its second stage it reads the tags and all eight ways of its row at
once and, in the same cycle, is compared against every store in the store queue. Two cycles
later its data, its forwarded store bytes or its replay cause leave from the east edge.
A hit therefore takes 4 cycles from the input register to the output register, within the
load-to-use target.

Stores and atomics arrive on the same edge, each with its data, and wait in the store
queue. A store retires with the core's retirement pointer and is then written into the
cache by read-modify-write of its 128-bit row, because the macros have no write mask. The
drain uses the array only in cycles that no load wants, so a load every cycle keeps its
full rate. Atomics execute before they retire, return the old value as a load result once
they are the oldest access, and hold their line against snoops in a lock table until they
are written.

The L2 partition owns miss handling. A miss sends one request per line, the L2 returns four
128-bit beats, and a dirty victim goes back to the L2 first. Snoops from the L2 read a
duplicate of the tag macro, so a snoop per cycle costs loads nothing unless it changes a
line. Whenever a snoop, a victim eviction or a late older store could have changed a value
that a younger load already read, the load is reported on the ordering-replay port and the
core flushes from it.


Pipeline and units
==================

======  ==================================================================================
Stage   Work
======  ==================================================================================
I       load input register at the west pins
A       set and row address to the main tag and all eight data macros, store-queue match
T       tag compare and parity, each way's doubleword into a register in its pin channel
M       way select, byte merge with forwarded store bytes, zeroing outside the mask
O       result register at the east edge
======  ==================================================================================

If placement ever needs a transport stage between T and O, the hit latency becomes 5
cycles, still within the target, and the interface document changes with it.

==================  ==============================================================================
Module              Holds
==================  ==============================================================================
lsu_load_pipe       stages I, A, T, M and O, the array-slot arbiter and the replay cause
lsu_store_queue     ``SQ_DEPTH`` entries, age matrix, address and mask match, youngest-older pick, forwarding
lsu_load_queue      40 entries, performed marks, late-store and snoop match, ordering-replay reports
lsu_store_drain     the oldest retired store's read-modify-write, the atomic ALU
lsu_lock_table      4 locked lines, the old values of unreturned atomics, hold-off timers
lsu_tag_ctrl        both tag macros, tag read-modify-writes with their pending-write registers, pseudo-LRU, tag walk
lsu_data_array      eight data macros, per-way row select and write data
lsu_miss_unit       4 miss table entries, fill beats, victim writeback, fill hold
lsu_snoop           duplicate-tag lookup, snoop hold-off, responses and snoop data
lsu_config          AXI4-Lite slave, registers, event counters
lsu_data_ram        wrapper of ``fakeram_256x128``
lsu_tag_ram         wrapper of ``fakeram7_64x256``
lsu_clock_gate      integrated clock gate with test enable
lsu_clock_mux       root selection between ``clk`` and ``scan_clk``
lsu_reset_sync      two-flop reset synchronizer
==================  ==============================================================================

The address splits into the byte in the doubleword [2:0] (given by the mask), the
doubleword in the row [3], the row in the line [5:4], the set [11:6] and the tag [35:12].
A data macro row is 128 bits, so a 64-byte line takes four rows of one way and a fill beat
writes one row. The macro row address is address [11:4], six set bits and two row bits.
A tag macro row is one set, eight 32-bit way entries of {parity, five zero bits, MESI state
[1:0], tag [23:0]}, with even parity over the other 26 used bits. The pseudo-LRU state, a
tree of 7 bits per set, lives in flops.


Array slot
----------

The data macros and the main tag macro are single-ported, so in each cycle exactly one user
gets each of them. This is the array slot. A load or an atomic needs the main tag and every
data way, and the other users need one data way or the main tag. The arbiter grants in this
order, each user only if what it needs is still free:

1. fill beat write,
2. tag write (the second half of a tag read-modify-write),
3. an atomic that a fill is held for,
4. drain write,
5. drain read of a store that a fill is held for,
6. snoop or victim data read,
7. raised drain read,
8. tag engine read (the first half of a tag read-modify-write),
9. the atomic at the retirement pointer,
10. load,
11. any other atomic,
12. drain read.

A fill is held for an atomic or a store only for FILL_HOLD cycles, and an atomic that loses
the slot comes back about seven cycles later, so rank alone would let two lost tries use up
the hold. Fill beats and tag writes are also fixed a cycle or two ahead and cannot be made
to wait. So the arbiter keeps the other users out of a held access's way. Once a held atomic
is ready to execute, the tag engine starts nothing and the fill channel takes no beat, and
the atomic is taken only after it has been ready for two cycles, when no beat or tag write
can be due in its cycle in I. The engine goes on waiting while the atomic is in I and A, so
no read-modify-write of its set is open when it checks its line in T. For a held store, the
engine takes the drain's lookup first, no fill beat is taken while the drain looks its line
up and asks for the slot, and its read goes ahead of snoop and victim reads. A held access
therefore gets the slot on its first try, and once a held store's drain has done its lookup,
only the one cycle of a held atomic in I can delay its read or write. The atomic at the
retirement pointer needs no such help, since its result waits for the older stores anyway.

The drain read is raised above loads in the cases listed in the interface document,
section Stores and the drain. Each of those cases exists because something outside waits
on the store: a replaying load, a full store queue, a snoop or the retirement of an atomic.
Without them a load every cycle could hold a retired store in the queue forever. A load that
loses the slot replays, so its result timing is not affected.

The drain is split into a read and a write. Between them the line is pinned, which makes
snoops and the victim choice wait and makes loads to the line replay. The write ranks above
snoop and victim reads and so follows within 4 cycles, with only fill beats and the read of
an atomic that a fill is held for able to delay it. The store-queue entry is freed only
when the write lands, so a load that reads the row in between still forwards from the
entry.


Store-queue match
-----------------

The match is the hardest stage in the block and is one cycle by architecture. A store is
written into its entry at the edge at which it is taken, directly from the west pins, and a
load in A compares its doubleword address (33 bits) and byte mask with every entry. An age
matrix of ``SQ_DEPTH`` by ``SQ_DEPTH`` bits, updated when an entry is allocated, gives the
older entries of each load in one AND per entry, and a priority pick over the older,
overlapping entries finds the youngest. Its cover test (all load bytes written) and its data
go to M, where the bytes replace the cache's. An overlapping atomic that has not executed
yet, or a partial cover, becomes a replay.

We build this path first and fix long paths in the RTL until placed timing at the slow
corner is within 5% of the period. The load address fans out to every entry, so the store
queue stands in the west column right beside the load input register.


Atomics and the lock table
--------------------------

An atomic takes a store-queue entry like a store. It executes once its line is in E or M
and a lock entry is free, the last free entry being kept for the atomic at the retirement
pointer so that four younger atomics cannot starve the oldest. Execution uses the array slot
and the store-queue match exactly like a load, so it forwards from an older store that
covers it and waits on a partial overlap. The ALU in the drain computes the new value, which
goes into the atomic's own store-queue entry, and the old value goes into its lock entry.

Favoured atomics go ahead of other ready atomics as well as loads. With a load every cycle
an ordinary atomic never runs, so if the pick took an older ready atomic first, a younger one
with a held fill would wait, its hold would never end, and neither would run.

A snoop that waits for a line blocks a new lock of it, unless the line's fill is held for
that atomic. Otherwise an atomic flushed by the hold-off limit, and issued again at once,
would lock the line again before the snoop and be flushed again without end.

The lock keeps the line from being a victim and holds off snoops to it. It never replays a
load, because a younger load forwards the new value from the store queue and an older load
correctly reads the cache. The result goes out only when the atomic is at the retirement
pointer with no older store left in the queue. Until then the atomic can still be flushed,
and the hold-off limit flags it on the ordering port if a snoop has waited too long. This
breaks the cycle in which the L2 waits on our snoop while an older store of ours waits on
the L2. Once the result has been returned the atomic retires, drains first as the oldest
store, and a waiting snoop raises that drain above loads.


Snoops and ordering
-------------------

The snoop unit looks up the duplicate tag for every snoop. A miss, or a hit that changes
nothing, needs no array slot. A hit that changes the state opens a tag read-modify-write,
and an M line first reads its four rows and sends them on the writeback channel. Tag
read-modify-writes are done on both tag macros together. Each macro has a pending-write
register that every tag read checks and takes the newer row from, and only one
read-modify-write of a set is open at a time, so two snoops to one set cannot write back a
stale row.

Snoops pass through a two-entry buffer, a read stage and a compare stage. A duplicate-tag read
requested in cycle r loads the macro's access register at the end of r, the macro is clocked
at the end of r+1, and the row is compared in r+2. A snoop moves from the read stage into the
compare stage only if its own read was taken in the cycle before, so it compares in its first
cycle there, and a snoop that misses or changes nothing leaves at once. The compare stage
keeps the hit and state of its lookup. A snoop held off by a lock, a pin, a victim, a fill or
fill hold, a busy atomic or an open read-modify-write that can change its line (one for its
own line, or an install or scrub in its set) waits on that kept result and reads nothing, so
the read stage behind it reads every cycle and moves as soon as it leaves. A tag write of the
waiting snoop's set makes the kept result stale, and the snoop then reads its set once more,
ahead of the read stage. A write granted in the cycle after a read does not, because that read
lands while the engine holds the set parked and takes the pending-write row. Every tag write
is granted inside an open read-modify-write of its set, from the engine's read grant to its
write, which is itself a hold-off for every snoop whose line it can change, so no snoop
decides from an entry that a write in the same cycle changes. A tag write blocks the
duplicate-tag read of its cycle, which costs the snoop stream that one cycle.

A load counts as performed from stage A, when it has sampled the store queue and the tags,
and its load-queue entry is marked then. An invalidating snoop compares the load queue by
line in the cycle its main-tag write lands, so loads that read the old tag before the write
are caught. A snoop that misses compares in the cycle after its decision, because a performed
load can hold data of a line that is no longer present, and a victim eviction flags the
loads of the victim line for the same reason. A store or atomic taken on the west edge
compares every younger performed load by doubleword and bytes, and the lock table by
doubleword, so a younger atomic that already executed is flagged too. The oldest flag goes
out on the ordering port.

Reports leave through a short pipeline. A store taken at edge s is compared with the load
queue in the next cycle and sets its flags at edge s+1. In the cycle after that the load
queue picks its oldest flagged load into a candidate register, then the candidate is merged,
oldest first, with the lock table's flag and the two full-queue escapes, and the winner is
registered onto ``ord_``, where the core sees it in the cycle after edge s+3. The reported
age then becomes a floor. Flags at or younger than it are held back and dropped until the
core flushes from it or it retires, because the core's flush removes their loads. The floor
that a newer, older report replaces is kept beneath it. A report can name an age that the core
has just retired, whose floor ends at once, and the kept floor then comes back, so the earlier
report goes on holding back its flags until the core's flush.

A candidate is reported even if its load retires between the pick and the merge. Dropping it
would cost the younger flags behind it one cycle for every older flagged load that retires in
turn, and a late-store flag could then leave after the core has moved past the store. The
core flushes from its oldest unretired age when a report names an age that it has already
retired, and keeps its retirement pointer behind a store until the cycle after edge s+4. So
it always sees a report for the flagged load, or for an older one, a cycle before it could
retire that load.

After a fill completes, snoops to that line are held off until the line has been used once
by the oldest store or atomic waiting for it, or else by the load that missed (recorded by
age in the miss table entry), or until FILL_HOLD cycles have passed. A held store or atomic
gets the array slot within that time, since a fill held for a retired store raises the drain,
an atomic with a held fill is favoured, and the other users of the slot are kept out of their
way (see Array slot). Without the hold a contended line could be
snooped away before the requester ever uses it. The hold goes to a waiting store or atomic
rather than to a load, because otherwise a stream of loads and snoops could take the line
each time before the atomic runs, and victim choice skips a held line, as it skips locked
and pinned ones.


Miss handling
-------------

The miss table has 4 entries, one per line. A load miss merges with an entry for its line, and
asks for ownership if a store or atomic in the store queue waits to own the line, so that one
fill serves both. Before a request is sent, a victim way is chosen by pseudo-LRU, skipping
locked, pinned, pending and held ways and a way whose line a snoop is still reading out. A
dirty victim is written back in four beats. The fill beats of one line come in order and are
written one row per beat with the top array-slot priority. The miss unit keeps
``l2_fill_ready`` low while a tag read-modify-write of the fill's set is open. The L2 side
owes three rules of its own (order of our transfers, no snoop during a fill, and serving our
requests while it waits on a snoop), given in the interface document, section L2 channels.
After the last beat a tag read-modify-write installs the granted state in both tags. A store
or atomic asks for ownership, and a line in S is upgraded by a new fill of the whole line.
When a queue is full of accesses that cannot move because an older one cannot enter, the
full-queue timeout flags the youngest entry, so the core flushes it and room is made.

After ``rst_n`` the tag controller walks all 64 sets and writes them invalid in both tag
macros, one set per cycle, while every core-side ready is held low.


Configuration
-------------

The configuration block is an AXI4-Lite slave on ``ctrl_clk`` with chicken bits (store
forwarding off, atomics only when oldest), the hold-off limit, the full-queue timeout, the
fill hold, the tag parity log and eight event counters. The registers live in the control
domain and feed the core domain directly, since both clocks come from one tree. The counters
count in the core domain and are read and cleared over the same synchronous crossing.


Speed grades
============

One RTL is built in two speed grades. The 1 GHz grade is the same block as the 800 MHz grade
at a 1.0 ns core clock, so that it drops into the same place in the chip. It keeps the RTL,
the cycle behaviour at the ports, the outline and macro placement given under Floorplan, the
pins in release 1.0's order and the power grid. What differs is its implementation, that is
synthesis at its own clock, the Vt mix, cell sizing, placement and the clock tree.

The grade is reached without an RTL change wherever possible. An RTL change needs a path
report of the grade behind it and must keep the cycle behaviour at the ports. It is then
signed off at 800 MHz again, because both grades are signed off from one commit.

``make GRADE=1ghz`` selects the grade. It builds in a folder of its own and is signed off as
its own level, ``latina_lsu_1ghz``, with its own sign-off configuration and a design
description whose ``clk`` is 1.0 ns. Both grades read the same constraints, which take every
budget from the core period, and the grade's mode files only set that period.

=======================================  ==================================  ==================================
Target                                   800 MHz grade                       1 GHz grade
=======================================  ==================================  ==================================
``clk`` period at SS, 0.63 V, 100 C      1.25 ns                             1.0 ns
setup and hold uncertainty               38 ps and 8 ps on every clock       the same
hold met at                              SS and FF                           the same
``ctrl_clk`` period, from ``clk``        2.5 ns                              2.0 ns
``scan_clk`` period, asynchronous        10 ns                               the same
west inputs and outputs                  500 ps                              400 ps
east outputs                             625 ps                              500 ps
north inputs and outputs                 560 ps                              448 ps
AXI4-Lite inputs and outputs             1,125 ps                            900 ps
other south ports                        625 ps                              500 ps
scan ports in ``shift``                  5 ns                                the same
reset inputs, maximum delay              1.25 ns                             1.0 ns
load-to-use latency of a hit             at most 5 cycles                    the same
sustained loads                          one a cycle                         the same
back-to-back snoops                      one a cycle                         the same
SLVT cells                               at most 35%                         the same
layers                                   signals M1 to M7, M8 and M9 power   the same
static IR drop on each rail              3% at 1.25 times virus power        the same, at the grade's virus power
data macro power, accessed every cycle   3.0 mW                              3.75 mW
tag macro power, accessed every cycle    2.0 mW                              2.5 mW
added by sign-off to a data macro        0.85 mW                             1.06 mW
added by sign-off to a tag macro         none                                none
=======================================  ==================================  ==================================

The port and clock budgets of both grades are derived under Timing, and the 1 GHz grade's
area budget under Floorplan. Measured figures of each grade are in the run records.


Clocks, resets and modes
========================

==========  ===========================================  ====================================
Clock       Source                                       Domain
==========  ===========================================  ====================================
clk         port, south                                  queues, pipeline, cache, L2 and snoop channels
ctrl_clk    ``lsu_clock_gate`` on the core tree          AXI4-Lite port, configuration registers
scan_clk    port, south, asynchronous                    every register, in shift only
==========  ===========================================  ====================================

``ctrl_clk`` is a generated clock with edges 1, 2 and 5 of ``clk``. The gate's enable is the
flop ``ctrl_phase_q``, loaded from ``ctrl_clk_phase`` every cycle and never reset. A reset
value would stop the control clock, or run it at the core rate, while ``rst_n`` is low, and
the chip's clock controller keeps the phase toggling through resets anyway. The gate's test
enable is ``scan_en``, so shift clocks every register. Core and control domains are one
synchronous tree, so paths between them are timed rather than synchronized.

``lsu_clock_mux`` at the root selects ``scan_clk`` when ``test_mode`` and ``scan_en`` are
both high. In ``func`` the selection is held by ``test_mode`` alone, so ``scan_en`` is free
there and its tree to every scan flop and clock-gate test pin is timed at the core clock.

=======  =========  =======  ==================  ===============================================
Mode     test_mode  scan_en  Clocks              Timed
=======  =========  =======  ==================  ===============================================
func     0          free     clk, ctrl_clk       every functional path, and the ``scan_en`` tree
shift    1          1        scan_clk            scan chains and their ports
capture  1          0        clk, ctrl_clk       functional paths at speed, with test-mode logic
=======  =========  =======  ==================  ===============================================

Each reset is active low and asynchronous at its pin, and ``lsu_reset_sync`` synchronizes
it with two flops in its own domain. Every register resets synchronously, because ASAP7's
scan flops have no asynchronous reset. ``rst_n`` needs 4 ``clk`` cycles low and
``ctrl_rst_n`` 4 ``ctrl_clk`` cycles. That covers two synchronizer flops and at least one
clock edge with the reset applied to every register, and a synchronous reset clears every
pipeline stage and handshake flop at that one edge. What each reset alone does is given in
the interface document, section Clocks, resets and modes. The main point is that the two
domains are independent: a core reset keeps the configuration and lets the control clock
run, and a control reset lets core traffic go on with reset register values.


Memories
========

===================  =====  ================  ==========================================
Macro                Count  Size              Use
===================  =====  ================  ==========================================
fakeram_256x128      8      16.72 x 84.0 um   one per way, 256 rows of 128 bits
fakeram7_64x256      2      33.25 x 46.8 um   main tag, and duplicate tag for snoops
===================  =====  ================  ==========================================

Together they cover 8 x 1,404.5 + 2 x 1,556.1 = 14,348 um2. Both are single-ported, with no
write mask and all pins on the left edge on M4. Read data is valid 218 ps after the clock,
and every input needs 50 ps of setup and of hold. The kit ships a typical view only, so
they are timed with a 10% derate and every figure that rests on them is an estimate. The
project has its own behavioural models behind ``lsu_data_ram`` and ``lsu_tag_ram``: a write
replaces the row, the read data is registered at the clock, and ``ce_in`` low keeps
``rd_out``.


Size
====

The planned size is about 50,000 instances, counted on the synthesized netlist with scan and
the 10 macros. The locked ceiling is twice that. ``SQ_DEPTH`` moves area most and is the
sizing parameter. Each entry holds about 125 flops (doubleword address, mask, age, data,
operation and state) and its share of the age matrix, plus a 33-bit comparator, the cover
logic, its clock gate and its leg of the forwarding multiplexer, about 350 instances in all
(an estimate). The accepted range of 16 to 32 therefore moves the count by about 2,800
instances either way from the planned 24.

The first synthesis runs at 24 and at 16 entries, giving counts N24 and N16. With the cost
of one entry k = (N24 - N16) / 8, the depth is::

    SQ_DEPTH = 24 + round((50,000 - N24) / k), limited to 16 to 32.

The age matrix grows with the square of the depth, so the chosen depth is synthesized once
more to confirm the count. If the limited depth still misses 50,000 by more than the cost
of a few entries, the planned size is corrected and the function kept. The load rate does
not depend on the depth.

The first synthesis gave 55,790 cells at 24 entries and 50,666 at 16, so k is about 640 and
the formula asks for 16 (it gives 15, limited to 16). ``SQ_DEPTH`` is therefore 16. The
synthesis run record in ``runs/`` has the counts at 16, 20, 24 and 32.


Floorplan
=========

The outline is a rectangle of 1.5:1, long side east-west, at 54% utilization. Utilization is
counted as standard cells, taps and macros over the core area on the placed design after
scan insertion, before the clock tree. The die is fixed from the first synthesis and frozen
with the RTL. If the arrangement below does not fit it, the arrangement is redesigned, never
the outline.

Die size
--------

With A_cells the standard-cell area of the placed design (the synthesized area, plus the
scan flop swap at 0.0729 um2 a flop, plus placement buffers and about 200 um2 of taps and
end caps), the core area is::

    A_core = (A_cells + 14,348 um2) / 0.54

and, with a core margin m on each side, the die is W by W / 1.5 with
(W - 2m)(W / 1.5 - 2m) = A_core. The cell area is estimated at 7,000 to 8,500 um2 (about
9,000 scan flops at 0.36 um2 and 41,000 gates at about 0.09 um2, an estimate). With m near
zero this gives

==================  ===============  ================  ==================
A_cells             A_core           W x H             Cells and macros
==================  ===============  ================  ==================
7,000 um2           39,533 um2       243.5 x 162.3 um  21,348 um2
8,500 um2           42,311 um2       251.9 x 168.0 um  22,848 um2
==================  ===============  ================  ==================

so about 243 x 162 to 252 x 168 um. The first synthesis filled in A_cells and set the
floorplan script's die size.

Fixed outline
-------------

The RTL is frozen, and with it the outline:

=====================  =====================
Item                   Size
=====================  =====================
Die                    261.63 x 174.42 um
Core                   255.15 x 170.10 um
Core margin            3.24 um east and west, 2.16 um north and south
Rows                   630 rows of 0.27 um (315 pairs)
Placed utilization     53.8% (run 08)
=====================  =====================

The floorplan script sets these sizes as numbers and still prints the estimate from the
netlist, so a netlist that outgrows the outline shows at once. An RTL change after the
freeze needs a reason from a report, a review or a failing test, and is recorded with it in
``runs/``.

The 1 GHz grade keeps this outline, so its extra cells must fit in the same core of
255.15 x 170.10 = 43,401 um2. Release 1.0 fills 53.8% of it, about 23,350 um2, of which
about 9,000 um2 are standard cells next to the 14,348 um2 of macros. Synthesis at 1.0 ns,
larger drivers and hold buffers all add area, while the 54% target, held within one point,
would leave room for only about 520 um2 (5.8%) more. The grade's budget is therefore at most
10% more standard-cell area than release 1.0, about 900 um2, which gives a placed utilization
of at most (23,350 + 900) / 43,401 = 55.9%, or about 56%. It is first measured at the first
synthesis at 1.0 ns, and the grade's floorplan check reports its placed utilization against
this budget instead of against 54%.

Arrangement
-----------

Every macro stands upright (R0 or MY, pins facing west or east). A macro turned by 90 or 270
degrees would put its 0.048 um pin pitch along a horizontal edge, where its M4 pins cannot
be reached, and run its supply stripes along the M5 straps. Every macro has a 2 um halo.

* The eight data macros form one east-west band, 84 um high and about 180 um long, east of
  the queues, as four facing pairs. Each pair shares a pin channel of 8 to 10 um that holds
  its two ways' T registers and write-data buffers. Backs of neighbouring pairs abut with
  a small gap that takes no cells. A pair is 2 x 16.72 + 9 = 42.4 um, so the band is
  4 x 42.4 + 3 x 2 + 2 x 2 = 180 um with gaps and outer halos.
* On each pin edge the read data pins are on the lower half, the write data above them, and
  the address and control at the top. So the read side feeds a strip along the band's south
  edge that holds the way select and merge and runs east to the output registers, and
  fills come from the north strip into the channel tops.
* The north strip is at least 51 um high (46.8 um of tag macro and two halos). Both tag
  macros stand in it back to back at its west end, the main tag facing west toward the
  queues and the load input register, the duplicate facing east toward the snoop logic. The
  rest of the strip holds the L2 and snoop logic and the fill and writeback buffers.
* The store queue and load queue fill the west column between the west pins and the band,
  about 60 to 70 um wide. Configuration, counters and clock, reset and test control sit in
  the south-west corner.

Vertically this uses 51 + 88 = 139 um of a 162 um core, leaving about 23 um for the south
strip. Clock buffers are kept out of the pin channels.

The ends of each pin channel (its mouths, 2 um deep between the halos of its two macros) take
no cells, because every wire into the channel passes there. Only the top row of a north mouth
stays, for the clock buffer that drives the two macros' clock pins at the top of their pin
edges. Under the tags it is the only row near those pins. When the mouths held repair
buffers, global routing overflowed at the top of the second channel (run 05). That row holds
the clock leaf alone, behind a placement blockage up to the fill, and the channel's M5 straps
are carried up to its rails. In run 07 it also held a repair buffer, was fed from one strap
piece and gave the die's worst VDD drop, about three times the drop around it.

Pins
----

Pins are placed by query in interface order on their edges.

=====  ============================================================  ====
Edge   Interfaces                                                    Pins
=====  ============================================================  ====
west   ``ld_``, ``st_``, ``rob_``                                    193
east   ``ldr_``, ``ord_``                                            86
north  ``l2_req_``, ``l2_fill_``, ``l2_wb_``, ``snp_``               372
south  ``cfg_``, clocks, resets, phase, ``test_mode``, ``scan_``     145
=====  ============================================================  ====

The north edge is the densest, at 372 pins over about 243 um, or one pin every 0.65 um.
Signals route on M2 to M7.


Power grid and IR drop
======================

The limit is 3% of the supply on each rail at 1.25 times the power-virus power, which is
3% / 1.25 = 2.4% at the power virus itself, or 16.8 mV at 0.7 V (typical corner). Since
this block is signed off at one level, all of it is ours. We split it as a first budget:

================================  ==========
Part                              Drop
================================  ==========
M9 and M8 straps                  6 mV
via stacks, M5 and M6 straps      5 mV
M1 and M2 rails                   5 mV
reserve                           0.8 mV
total                             16.8 mV
================================  ==========

The power virus (loads every cycle to alternating sets, a full store queue of partially
matching stores, a snoop every cycle and fills in every freed slot) is estimated at 76 mW:

=================================================  ========
Part                                               Power
=================================================  ========
8 data macros at 3.0 mW                            24 mW
2 tag macros at 2.0 mW                             4 mW
about 9,000 flops with their clock tree, 2.6 uW    23 mW
about 41,000 gates at about 0.5 uW                 21 mW
leakage                                            4 mW
total                                              76 mW
=================================================  ========

The macro figures rest on the typical-only views and the rest on activity guesses, so this
is an estimate until the power-virus run gives the real one. Over a die of about 39,500 um2
it is about 1.9 W/mm2, or 109 mA from each rail. The data macros' Liberty views already give
1.345 pJ of clock-pin energy a transition, which is 2.15 mW at 800 MHz and 2.69 mW at 1 GHz,
so sign-off adds only the rest of the stated power to each data macro. The tag macros'
Liberty figure is already above their stated power in both grades, so nothing is added to
them.

The power-virus run of the testbench, on the routed layout of run 08, gave 47.9 mW at TT
(31.3 mW in the macros, 3.6 mW in the clock tree, 6.7 mW in registers, 6.3 mW in
combinational logic), against the first estimate of 76 mW. The estimate counted about 2.6 uW
for each flop with its clock tree and 0.5 uW for each gate, where the run measured about 1.0 uW
and 0.15 uW. The macro power is
still the stated figure, so the measured power is an estimate too.

=====================================  ==================  ==================
Figure                                 Plan estimate       Run 08
=====================================  ==================  ==================
power-virus power                      76 mW               47.9 mW
die                                    243 x 162 um        261.6 x 174.4 um
bumps over the die                     15                  15 (72 VDD and 63 VSS feed points)
worst VDD drop at the virus            16.8 mV budget      5.62 mV (0.80%)
worst VSS drop at the virus            16.8 mV budget      4.50 mV (0.64%)
=====================================  ==================  ==================

Scaled to 1.25 times the virus power, the drops are 1.00% on VDD and 0.80% on VSS against the
3% limit. At 1 GHz the dynamic power grows with the clock. Scaled from run 08 alone, that
estimate puts the virus at about 60 mW on the same grid, with drops about a quarter larger.
The measured figures of each grade are in its run record.

Bumps sit on a 50 um array over the block, VDD and VSS alternating in a checkerboard, the
first at (25, 25) um from the die's origin. On the plan's 243 x 162 um die that gives 5 x 3 bumps,
about 8 of one rail and 7 of the other, so about 15 mA a bump. Each bump is modelled as
feed points on the M9 straps under a 16 um pad. The grid runs M1 and M2 rails, M5 and M6
straps, and M8 and M9 for power only, with via stacks under every bump. The drop gathers
over the queues, in the macro channels, at the east end of the band beyond the last bump
column and in the north strip above the last bump row, so straps are denser there, over
tracks that the router can spare. A rough sheet estimate needs about 29% of M8 and of M9
for each rail in those places. Clock buffers are kept out of the hot area, and added straps
and vias must cost no timing.


Test
====

The block has full scan with 16 chains of near-equal length (619 or 620 flops each in run
08), stitched by location after global placement and ordered by clock leaf after the clock
tree. ``scan_en`` is buffered as a tree and is
timed in ``func`` at the core clock. ASAP7's scan flop has only an inverted output, so the
chains invert. Clock gates are instantiated through ``lsu_clock_gate``, one per register
group (each queue entry, each pipeline stage, each buffer), with ``scan_en`` as test
enable. The ``ctrl_clk`` branch passes one more gate than the core branch, so a chain that
goes from one branch to the other gets a lockup latch at the crossing. A full shift takes
620 x 10 ns = 6.2 us.


Timing
======

Every stage is one core cycle at the slow corner (SS, 0.63 V, 100 C), with 38 ps of setup
uncertainty and a 5% derate on cells and nets. With the scan flop's clock-to-output of about
75 ps and its setup of about 25 ps at SS (from the kit's LVT library at moderate slew and
load), the logic and wire of one stage get::

    800 MHz   (1,250 - 38 - 25) / 1.05 - 75 = 1,055 ps
    1 GHz     (1,000 - 38 - 25) / 1.05 - 75 =   817 ps

The store-queue match (fanout of the load address to every entry, a 33-bit compare, the age
matrix and the pick) must fit that. The 1 GHz grade has 238 ps less in every stage and keeps
the same pipeline, so the difference must come from synthesis at its clock, faster cells on
the critical cones, sizing and the clock tree.

Port budgets are external delays from the mean clock arrival in ``func`` and ``capture``,
which leaves the block the rest of the cycle less uncertainty, setup or clock-to-output:

===============================  ========  ================================  ================================
Interface                        Clock     Left inside at 800 MHz            Left inside at 1 GHz
===============================  ========  ================================  ================================
west inputs and the two readies  clk       1,250 - 38 - 500 - 25 = 687 ps    1,000 - 38 - 400 - 25 = 537 ps
                                           to a flop                         to a flop
east outputs                     clk       1,250 - 38 - 625 - 75 = 512 ps    1,000 - 38 - 500 - 75 = 387 ps
                                           from the O register               from the O register
north inputs and outputs         clk       627 ps to a flop, 577 ps from     489 ps to a flop, 439 ps from
                                           a flop                            a flop
AXI4-Lite                        ctrl_clk  2,500 - 38 - 1,125 = 1,337 ps     2,000 - 38 - 900 = 1,062 ps
                                           less setup or clock-to-output     less setup or clock-to-output
other south ports                clk       562 ps to a flop                  437 ps to a flop
scan ports in ``shift``          scan_clk  about 5 ns                        about 5 ns
===============================  ========  ================================  ================================

Every budget is the same fraction of its period in both grades: 40% of the core period on
the west edge, 50% on the east edge, 44.8% on the north edge, half a core period for the other
south ports and 45% of the control period on the configuration port. The neighbours run on
the same clock and speed up with the core, so their share of the cycle stays the same. The
reset inputs get one core period as their maximum delay. Uncertainty stays at 38 ps in both
grades, because clock jitter does not shrink with the period.

A store is written into its queue entry straight from the west pins, so its 687 ps (537 ps at
1 GHz) must hold the entry's write enable decode. The O register stands at the east pins, so
the way select and merge in M gets the full stage.

The macros are clocked ahead of the registers that drive them, because every macro input
needs 50 ps of hold. The lead is specified at the fast corner, where clock tree delay
shrinks to about 0.55 of its SS value. A flop's clock-to-output at FF is about 33 ps, so a
macro input driven straight from a flop arrives 45 + 0.95 x 33 = 76 ps after the macro
clock against 1.1 x 50 + 8 = 63 ps required, which leaves about 13 ps. A smaller lead would
need hold buffers on many of the 1,632 macro inputs. At SS the same lead is about 80 ps.
On the input side this leaves 1,250 - 38 - 80 - 55 - 79 = 998 ps, about 1 ns, for the
address into the macro. On the read side the data is valid 1.1 x 218 - 80 = 160 ps after
the register clock, so the T registers still get about 1,250 - 38 - 160 - 25 = 1,027 ps for
the tag compare and the doubleword pick.

None of the hold arithmetic depends on the period, so the 1 GHz grade keeps a lead of at
least 45 ps at FF as well. At 1 GHz the address into the macro gets
1,000 - 38 - 80 - 55 - 79 = 748 ps and the T registers 1,000 - 38 - 160 - 25 = 777 ps.

Figures in this section that involve the macros are estimates, because their views are
typical only.

Port-register skew
------------------

The port budgets count from the mean clock arrival, so sign-off holds the clock of every
register on a port path to within 5% of the period from that mean, at every corner. For
``clk`` this is 62.5 ps at 800 MHz and 50 ps at 1 GHz. The clock tree is built with a skew
bound of 30 ps, and the ECO round after routing enlarges the clock buffer of any register
past 4% of the period from the mean, which is 50 ps at 800 MHz and 40 ps at 1 GHz. So 10 ps
of the 1 GHz bound stay in hand. Useful skew,
which delays the clock of a capturing register to give its path more time, is used only
within the same bound. A capture clock delayed past it fails sign-off's clock check even
when every path meets timing.

Scan enable tree
----------------

``scan_en`` enters on the south edge with the budget of the other south ports, and in
``func`` its tree to every scan flop and clock-gate test pin is timed at the core clock. At
1 GHz an edge that arrives 500 ps after the mean clock must reach the scan enable pin of a
register clocked at the mean within 1,000 - 500 - 38 = 462 ps, less that pin's setup time.
The tree gets an insertion target of about 420 ps at SS from its pin to its farthest pin,
which leaves about 40 ps for that setup. This holds for a sharp edge at the pin, while a leaf
with a slow edge needs more, and its slack shows in the placed design's report of worst slack
by port class. The same arithmetic gives about 545 ps at 800 MHz. The tree is built during
placement, so ``make check-floorplan`` holds each grade's tree to its target on the placed
design, where a tree that is too slow can still be rebuilt before the clock tree and routing.
