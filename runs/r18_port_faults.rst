Run 18: six faults at the ports mended, and both grades laid out again
======================================================================

Reading the RTL of release 1.2 against the interface document found six faults. The first hangs
the core; the others lose an event, a cache line, a snoop cycle or a fill, or repeat a report.
This run mends each at its cause, adds a bench case for each that fails on the old RTL, and lays
both grades out again from the new netlists in clean clones of commit ``0a23bef``. Their
``make signoff`` runs did not finish within the session, so the new design is not yet signed off.

RTL
---

Commits ``3ae11c8`` and ``afae4cb`` change six modules:

======================================  ==========================================================  =========================================================
Fault                                   Cause in release 1.2                                        Mend
======================================  ==========================================================  =========================================================
a full queue is never reported while    each queue's escape count restarted on every registered     the count holds only in a cycle in which the flush
the core flushes younger work (hang)    flush, whether or not it removed an entry of that queue     removes an entry of that queue, in both queues
a clean line is evicted beside a free   the victim choice blocked every way whose stored tag        only valid ways are compared
invalid way                             matched the pinned line, and an invalidation keeps the tag
a counter clear also drops the next     the clear lasts one control cycle, two core cycles, and     only the first core cycle of the clear clears
event                                   the counters cleared at both core edges
a report of a just-retired older age    that report replaced the floor of reported ages, then       the replaced floor is kept and comes back when the newer
ends an earlier report's hold-back      retired and cleared it                                      floor retires unflushed
a drain into an M line costs the        every engine operation that may write took the tag write    the slot is taken only when the row changes (tag compare
snoop stream a cycle                    slot and wrote the row back unchanged, and its open         without parity), and an open read-modify-write holds only
                                        read-modify-write held every snoop of the set               the snoops whose line it can change
an atomic whose fill is held waits      only the oldest unexecuted atomic was offered for           an atomic with a held fill is offered ahead of older
behind an older atomic                  execution                                                   ones, unless atomics execute only when oldest
======================================  ==========================================================  =========================================================

The first version of the tag-write mend (``3ae11c8``) still cost a stream of snoops to the
store's own set three cycles: the drain's engine operation wrote nothing, but it opened a
read-modify-write of the set, and every snoop of the set waited on it. The new case for the
same set caught it, and ``afae4cb`` narrows the hold-off to the snoops whose line the operation
can change: its own line, or any line of the set for an install or a scrub. The interface and
the specification state the narrower hold.

Bench
-----

The cases are in ``tb/lsu_port_cases.svh`` (commit ``0a23bef``), written from the interface and
the fault descriptions, and run inside the directed, atomics and snoops runs:

==========================================================  =========  ====================================================
Case                                                        Run        Rule and bound (interface section)
==========================================================  =========  ====================================================
``full_store_queue_under_younger_flushes``, ``_load_``      directed   youngest entry on ``ord_`` no later than FULL_TIMEOUT
                                                                       + 3 cycles after the queue filled, with a flush of
                                                                       younger work every FULL_TIMEOUT/2 (Ordering replay)
``victim_beside_stale_pinned_tag`` (lags 0 to 5)            directed   the lowest invalid way is the victim (L2 channels)
``counter_clear_drops_only_its_own_cycle``                  directed   every event after the edge at which ``cfg_bvalid``
                                                                       rises is counted (Configuration registers)
``report_hold_back_load_beside_retired_report``,            directed   no report at or younger than a reported age before
``_atomic_``                                                           the core's flush (Ordering replay)
``snoop_stream_beside_drain_into_m_line``, ``_same_set``,   snoops     no cycle of a stream of missing snoops lost to a
``_into_line_made_m``; ``_into_e_line``,                               drain that changes nothing; one cycle for E to M and
``snoop_stream_beside_store_miss_granted_m``                           for a store miss's install (Snoops)
``younger_atomic_held_fill_older_12_later``,                atomics    a held atomic executes within FILL_HOLD cycles
``_older_after_request``                                               while an older atomic waits for another line
                                                                       (Atomics, L2 channels)
==========================================================  =========  ====================================================

On the RTL of release 1.2 the directed, atomics and snoops runs fail with these cases' messages,
for example::

    ERROR cycle 28203: full store queue under 7 flushes of younger work every 32 cycles: its youngest entry (age 47) was not reported within 200 cycles of the queue filling, FULL_TIMEOUT + 3 is 67
    ERROR cycle 29219: victim_beside_stale_pinned_tag_lag_0: line 0f800509, valid in set 9, was evicted by the miss of line 0f800609 although way 1 was invalid (it held only the stale tag of the pinned line 0f800449)
    ERROR cycle 29440: counter_0_clear_order_0: counter 100 read 8 after its clear, but 9 events came after edge 29424, at which cfg_bvalid rose
    ERROR cycle 30080: report_hold_back_load_lag_8: age 194 was reported at 30037, after age 194 was reported at 30019 and before the flush at 30081; the report of the retired older age 191 at 30030 must not end the hold-back
    ERROR cycle 3253: snoop_stream_beside_drain_into_m_line_same_set: a stream of 41 snoops that miss lost 4 take and 4 answer cycles while one store drained, 0 allowed
    ERROR cycle 15074: younger_atomic_held_fill_older_12_later: the snoop of line 0f802828, taken after its last beat at 15048, was answered 27 cycles after that beat, before atomic age 46 ... returned its result

On the new RTL all twelve runs pass at 1.25 and at 1.0 ns, in a private build of the sign-off
bench (16.5 s for the twelve at -O0 on a loaded machine, under the 40 s bar), and the sign-off
command's bench check passed in both grades' runs below.

The victim case reaches the fault only at lags 0 to 2 on the old RTL, and the hold-back case
fails as "did not run" if its window is never reached; both depend on the present pipeline
timing. One more fault was seen while the cases were written and is not mended: an atomic whose
fill is held does not always execute within FILL_HOLD cycles while older retired stores are still
draining, and the snoop of its line is then answered 35 cycles after the last beat (3 of 4
trials with 12 retired stores to one line, on the old and the new RTL). The fault-6 cases wait
for earlier stores to drain first, so they test the atomic pick alone. It is listed in
``tb/pending`` and in the README.

Layout
------

With the new netlist the placement step stopped at its own check: timing-driven placement had
removed the ``scan_en`` tree's root, and the port drove two first-level buffers. Holding the
tree's buffers through that placement kept the root, but the buffers that placement put into the
tree's nets then left 51 loads on a BUFx3, 426.8 ps of insertion at 1 GHz against 420. The
placement now holds the tree's buffers, takes out every buffer and inverter that it put into the
tree's nets, and moves a scan enable pin farther than twice the 40 um reach from its driver to the
nearest tree driver; one flop drawn next to the tag macros sat 106 um from its leaf and reached
463.5 ps (commit ``242f136``, shared by both grades). Holding the tree's nets as well gave -176.8
and -273.5 ps of placed setup slack, and moving the root back to the centre behind a port buffer
gave 574.8 ps of insertion at 800 MHz; both were dropped.

======================================  =====================  =====================
Stage (the flow's own timing, ps)       800 MHz                1 GHz
======================================  =====================  =====================
placed ``scan_en`` insertion, max       426.8 (target 545)     414.5 (target 420)
clock tree, setup SS / hold FF          +47.0 / +3.4           +4.3 / +5.0
global routes, setup SS / hold FF       +14.5 / +10.7          +3.9 / +10.1
after the ECO round, setup / hold FF    +30.4 / +10.3          +10.5 / +6.0
======================================  =====================  =====================

The figures are those of commit ``0a23bef``'s layouts. On the netlist of ``242f136``, before the
snoop hold-off was narrowed, the same flow placed the tree at 406.7 and 403.4 ps. Both layouts
routed with no overflow and no DRC violation in the router's check. Hold buffers by cause after
the ECO round (``make hold-buffers``):

=========================  ===========================  ===========================
Cause                      800 MHz (tree, route, ECO)   1 GHz (tree, route, ECO)
=========================  ===========================  ===========================
input port to register     1,159 (811, 343, 5)          1,035 (740, 295, 0)
shift                      837 (295, 518, 24)           515 (197, 318, 0)
macro input                0                            0
other                      1,497 (375, 1,071, 51)       441 (162, 279, 0)
total                      3,493                        1,991
=========================  ===========================  ===========================

The 800 MHz grade has 374 more hold buffers than run 16, 320 of them on shift paths.

``make check-models`` passed on both grades' views with the bound at 25 ps. The worst
pessimism is 22.0 ps at 800 MHz and 16.1 ps at 1 GHz, both at ``rob_flush_age`` (setup at SS),
and the worst optimism -0.4 ps::

    func     setup  SS        32     -0.4 rst_n                  22.0 rob_flush_age[0]       25  PASS (3 unread)
    func     hold   FF        30     -2.0 rob_flush_age[1]       11.2 ld_addr[5]             25  PASS (3 unread, 2 no hold check)
    check-models 800mhz: PASS, 0 faults
    check-models 1ghz: PASS, 0 faults

The CI steps on these layouts passed in the clones: ``check-floorplan-bad``, ``ci-scan-shift``,
``reset-x-check-bad``, ``equivalence-place`` and ``early`` at 800 MHz, and ``equivalence-place``
and ``early`` at 1 GHz.

.. image:: img/r18_800_routed.png

.. image:: img/r18_1ghz_routed.png

Sign-off
--------

Commit ``0a23bef`` was cloned twice, with the lock folder beside the clones, and each clone ran
its grade side by side from 10:10 UTC:

=====  =======================================================================  ==========================
Clone  Command                                                                  State at the session's end
=====  =======================================================================  ==========================
a      ``make signoff PNR_THREADS=8 SIGNOFF_FLAGS="--record -j 6"``             stopped unfinished
b      ``make signoff GRADE=1ghz PNR_THREADS=8 SIGNOFF_FLAGS="--record -j 6"``   stopped unfinished
=====  =======================================================================  ==========================

The layout stages and the project's own checks finished and passed in both: floorplan and scan
enable targets, Vt mix (SLVT 2.00% of 64,910 cells at 800 MHz and 11.37% of 63,928 at 1 GHz after
the ECO round), macro clock lead and hold, scan shift of 16 of 16 chains, and the four-state reset
check with 31 of 31 outputs known. The sign-off command's checks that had reported at 13:02 UTC,
when the session had to end, all passed. Clone a::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  size         2 of 2 items passed, 47 s
    PASS  structure    7 of 7 items passed, 55 s
    PASS  design       14 of 14 items passed, 58 s
    PASS  placement    4 of 4 items passed, 116 s
    PASS  crossings    5 of 5 items passed, 192 s
    PASS  lvs          7 of 7 items passed, 466 s
    PASS  equiv        6 of 6 items passed, 6065 s
    PASS  grid         7 of 7 items passed, 6229 s
    PASS  electrical   19 of 19 items passed, 6420 s
    PASS  parasitics   3 of 3 items passed, 6424 s
    PASS  corners      14 of 14 items passed, 6427 s
    PASS  slack        54 of 54 items passed, 6427 s
    PASS  bench        16 of 16 items passed, 6486 s
    PASS  rtl          7 of 7 items passed, 7002 s
    PASS  exceptions   3 of 3 items passed, 8934 s
    PASS  clocks       21 of 21 items passed, 8935 s
    PASS  constrained  26 of 26 items passed, 8935 s
    PASS  sdc          33 of 33 items passed, 8936 s
    PASS  macros       11 of 11 items passed, 9410 s

Clone b::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  size         2 of 2 items passed, 47 s
    PASS  design       14 of 14 items passed, 49 s
    PASS  structure    7 of 7 items passed, 58 s
    PASS  crossings    5 of 5 items passed, 211 s
    PASS  equiv        6 of 6 items passed, 2839 s
    PASS  grid         7 of 7 items passed, 2902 s
    PASS  placement    4 of 4 items passed, 2965 s
    PASS  lvs          7 of 7 items passed, 3018 s
    PASS  bench        16 of 16 items passed, 6132 s
    PASS  rtl          7 of 7 items passed, 9103 s
    PASS  power        4 of 4 items passed, 9116 s
    PASS  macros       11 of 11 items passed, 9230 s
    PASS  electrical   19 of 19 items passed, 9323 s
    PASS  parasitics   3 of 3 items passed, 9325 s
    PASS  slack        54 of 54 items passed, 9330 s
    PASS  corners      14 of 14 items passed, 9330 s
    PASS  coverage     3 of 3 items passed, 9331 s
    PASS  ir           2 of 2 items passed, 9436 s
    PASS  routing      6 of 6 items passed, 9439 s

The benches of the function checks compiled for up to an hour each under the load of both runs,
and the other checks (gatesim, mutants and DRC in both grades, coverage, power, IR and routing at 800 MHz, clocks, sdc, constrained and exceptions at 1 GHz, and the project checks levels, goals, faults and record) had not reported, so ``runs/signoff.csv`` still holds run
16's record. An earlier run of the layout checks (``--only logic,layout,decks,timing``) on the
layouts of ``242f136``, whose RTL differs only in the snoop hold-off, passed every check that
reported in both grades: size, structure, placement, crossings, equiv, rtl, grid, lvs, macros,
electrical, parasitics, slack (54 of 54), corners, power, IR, routing and DRC. It was stopped
before clocks, sdc, constrained and exceptions reported. The mutant and coverage checks on the RTL
of ``3ae11c8`` with the bench of release 1.2 passed, with the release draw's survivors 21 and 22
as before (93.3% and 100%).

Not run
-------

No release run (``--release``), no further DRC draw and no mutant draw with seeds 2 and 3 were
made on the new RTL and layouts, and the hand-off folders were not rebuilt.
