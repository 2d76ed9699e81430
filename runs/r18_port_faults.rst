Run 18: six faults at the ports mended, both grades laid out again and signed off
=================================================================================

Reading the RTL of release 1.2 against the interface document found six faults. The first hangs
the core; the others lose an event, a cache line, a snoop cycle or a fill, or repeat a report.
This run mends each at its cause, adds a bench case for each that fails on the old RTL, and lays
both grades out again from the new netlists. ``make signoff`` of each grade gave ``SIGNOFF PASS``
from clean clones of commit ``6149edb``, whose RTL, bench and layout scripts are those of
``0a23bef``.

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

The CI steps on these layouts passed in the first pair's clones: ``check-floorplan-bad``,
``ci-scan-shift``, ``reset-x-check-bad``, ``equivalence-place`` and ``early`` at 800 MHz, and
``equivalence-place`` and ``early`` at 1 GHz.

.. image:: img/r18_800_routed.png

.. image:: img/r18_1ghz_routed.png

Sign-off
--------

A first pair of ``make signoff`` runs, from clones of ``0a23bef``, was stopped unfinished with
the session. Every check that had reported then had passed; its benches compiled for up to an
hour each under the load of both runs.

The second pair started from empty build folders, in clones of ``6149edb`` with the lock folder
beside them, at 13:25 UTC, and rebuilt both layouts from synthesis. Each layout stage gave the
same design area as the first pair's (23,952 and 23,924 um2 after routing), and the ECO round
the same +30.4 and +10.5 ps of setup in the flow's own timing.

=====  =======================================================================  ============
Clone  Command                                                                  Verdict
=====  =======================================================================  ============
a      ``make signoff PNR_THREADS=8 SIGNOFF_FLAGS="--record -j 6"``             SIGNOFF PASS
b      ``make signoff GRADE=1ghz PNR_THREADS=8 SIGNOFF_FLAGS="--record -j 6"``   SIGNOFF PASS
=====  =======================================================================  ============

Clone a, in the command's order::

    PASS  bench        16 of 16 items passed, 5306 s
    PASS  coverage     3 of 3 items passed, 5578 s
    PASS  slack        54 of 54 items passed, 5875 s
    PASS  ir           2 of 2 items passed, 8686 s
    PASS  gatesim      24 of 24 items passed, 8977 s
    PASS  drc          3 of 3 items passed, 9160 s
    PASS  mutants      2 of 2 items passed, 9379 s
            note: survivor 21 (all): rtl/lsu_miss_unit.sv:159: 'atomic_wait_line == pipe_line' stuck at 0, ...
            note: survivor 22 (all): rtl/lsu_tag_ctrl.sv:671: '!scrub_valid_q' stuck at 1, ...
    PASS  clocks       21 of 21 items passed, 9824 s
    figures: ... synth_cells=52901 ... power_mw=48.115 period_ns=1.25 setup_slack_ns=0.050049 hold_slack_ns=0.008078 ...
    SIGNOFF PASS latina_lsu: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Clone b ended with ``power_mw=60.113 period_ns=1 setup_slack_ns=0.015361 hold_slack_ns=0.006524``
and ``SIGNOFF PASS latina_lsu_1ghz`` with the same items. The record comparison was not
applicable, because the runs wrote the record, which is committed beside this file. The
project's own checks in ``make signoff`` passed in both: floorplan and scan enable targets, Vt
mix (SLVT 2.00% of 64,910 cells and 11.37% of 63,928), macro clock lead and hold, scan shift of
16 of 16 chains, and the four-state reset check with 31 of 31 outputs known. The sustained
workload's power and IR run and the IR maps followed in both.

=====================================  ===============  ===============  ===============  ===============
Figure (sign-off command)              800 MHz, run 16  800 MHz, run 18  1 GHz, run 16    1 GHz, run 18
=====================================  ===============  ===============  ===============  ===============
setup, worst mode and corner           +23.6 ps         +50.0 ps         +45.7 ps         +15.4 ps
hold at FF                             +6.2 ps          +8.1 ps          +4.6 ps          +6.5 ps
port-register skew (limit 5%)          35.9 ps          47.9 ps          37.9 ps          38.0 ps
cells after synthesis                  52,096           52,901           52,664           53,448
power at the power virus               48.5 mW          48.1 mW          60.7 mW          60.1 mW
power at the sustained workload        40.4 mW          40.2 mW          50.5 mW          50.3 mW
IR drop VDD / VSS at the virus         0.81 / 0.57%     0.82 / 0.71%     1.03 / 0.86%     1.03 / 0.78%
line / branch coverage                 99.4 / 98.7%     99.4 / 98.7%     99.4 / 98.7%     99.4 / 98.7%
bench simulation, twelve runs          5.7 s            6.7 s            6.9 s            5.9 s
mutants, release draw (main, control)  93.3 / 100%      93.3 / 100%      93.3 / 100%      93.3 / 100%
=====================================  ===============  ===============  ===============  ===============

Both grades' worst setup paths now end at the load queue's hold-back bits (``held_q``), whose
input grew with the kept floor of fault 4: at 800 MHz from the registered retirement age
(``retire_age_q[4]`` to ``held_q[7]``, +50.0 ps), at 1 GHz from the west input
``rob_flush_age[2]`` to ``held_q[14]`` (+15.4 ps). In release 1.2 the 800 MHz grade's worst path
was the store queue's age compare at +23.6 ps; the new placement clocks its register later.

Mutant draws and further DRC draws
----------------------------------

The draws with seeds 2 and 3 ran on the same RTL and bench (``signoff run CONFIG --only mutants
--seed N -j 2``, each in its own output folder of clone c, a third clone of ``6149edb``):

=======  ==============  ===================================================================
Draw     Main, control   Survivors
=======  ==============  ===================================================================
release  93.3%, 100%     21, 22 (reasons in ``tb/pending``, as on release 1.2)
seed 2   86.7%, 95.0%    1 (new), 5, 12, 16; control 108
seed 3   93.3%, 100%     13, 31
=======  ==============  ===================================================================

Seed 2's survivor 1 is a mutant of the new snoop hold-off::

    note: survivor 1 (all): rtl/lsu_snoop.sv:164: 'open_valid && (open_line == c_line_q)' stuck at 0 in 'hazard = lock_hold', in the logic of u_snoop.hazard

It drops the hold of a snoop whose own line has an open tag read-modify-write. Read in the RTL,
the other terms hold the same snoops: a drain asks for its ``TOP_OWN`` only in its lookup state,
which pins the line until the operation is done, an install holds the whole set through its own
term, and a snoop's own operation is open only while that snoop is in its op phase, where the
hold gates only its op request, which the tag engine samples only when idle. The command's proof
stopped undecided, so it stays a survivor with that reason in ``tb/pending`` and no case. The
other survivors are the release 1.2 draws' numbers, with the reasons listed there.

DRC ran on two further draws of each grade's layout (``signoff run CONFIG --only drc --seed N
-j 2``, seeds 2 and 3, each in its own output folder of the grade's clone). Every draw passed with
markers only in the rules that stock blocks break too, and ``scripts/drc_windows.py`` counts the
distinct windows judged over the release draw of ``make signoff`` and the two seeds:

=========  =======================  ==============  ==========================
Grade      Draws (seeds)            Markers judged  Distinct windows judged
=========  =======================  ==============  ==========================
800 MHz    release (0), 2, 3        0 in every one  188 of 486 (38.7%)
1 GHz      release (0), 2, 3        0 in every one  184 of 486 (37.9%)
=========  =======================  ==============  ==========================

``make check-models`` passed on both grades' views with the bound at 25 ps, with the worst
pessimism 22.0 ps at 800 MHz (``rob_flush_age[0]``) and 16.1 ps at 1 GHz
(``rob_flush_age[6]``), both setup at SS, and the worst optimism -0.2 ps::

    func     setup  SS        32     -0.4 rst_n                  22.0 rob_flush_age[0]       25  PASS (3 unread)
    func     hold   FF        30     -2.0 rob_flush_age[1]       11.2 ld_addr[5]             25  PASS (3 unread, 2 no hold check)
    check-models 800mhz: PASS, 0 faults
    check-models 1ghz: PASS, 0 faults

``make delivery RUN=18`` and ``make check-delivery`` built and read back each grade's hand-off
folder in its clone, 17 of 17 sections passed in each. The manifests name the commit as
``6149edb`` with the suffix ``-dirty``, because the sign-off run had rewritten
``runs/signoff.csv`` in the clone. These folders are not a release.

The CI function checks (``make ci-function``: lock, design, bench, mutants and coverage) passed
in clone c, with the release draw's survivors 21 and 22.

Not run
-------

No release run (``--release``) was made on the new RTL and layouts, so release 1.2 stays the
last release.
