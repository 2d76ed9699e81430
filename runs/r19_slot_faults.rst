Run 19: three faults of the array slot mended, synthesis from the best of four draws, both grades laid out again
================================================================================================================

Two faults of run 18's RTL against the interface document were mended: an atomic that is not
favoured could lower ``ld_ready`` and execute ahead of a load, and an atomic whose fill is held
could lose the array slot to older stores that drain on both of its tries within FILL_HOLD
cycles. A third fault of the same cause was found while mending the first: a retired store
drained ahead of loads for a fill that was held for a load. Each has a bench case that fails on
the RTL before its mend. The new netlist at 1 GHz missed the floor for detailed routing, so
synthesis now keeps the best of four draws. ``make signoff`` of each grade, from clean clones of
commit ``1ca40fc``, gave ``SIGNOFF PASS`` with 28 checks passed.

RTL
---

=======================================  ========================================================  ============================================================
Fault                                    Cause                                                     Mend (commit)
=======================================  ========================================================  ============================================================
an atomic that is not favoured lowers    the drain's candidate registers also load the drain head  the held compare needs a valid candidate that is still the
``ld_ready`` and executes ahead of a     in the cycle the store queue's shared read mux gives      atomic on offer, and a hold for its own age (``5326395``)
load                                     it, and the held-line compare took that head's line,
                                         whoever the fill was held for
a held atomic loses the array slot to    the drain's read, write and tag lookup took the slot      the read of a held atomic goes ahead of the drain's read and
older stores on both tries within        ahead of an atomic in stage I, and a losing atomic comes  write, which wait a cycle, and the drain's lookup is not
FILL_HOLD cycles                         back about nine cycles later                              started in that cycle (``5326395``)
a retired store drains ahead of loads    the head's held-line compare took any hold on its line,   the compare also needs the hold to be for the head's own age
for a fill held for a load               also one for a load or an atomic                          (``eada4b7``)
=======================================  ========================================================  ============================================================

The specification's slot order and the interface's drain and atomics sections state the new
rank of a held atomic. The slot order now also states that a raised drain read goes ahead of the
atomic at the retirement pointer, as the arbiter already did.

Bench
-----

The three cases are in ``tb/lsu_slot_cases.svh`` and run inside the atomics run (commits
``b354091`` and ``9a6e208``), written from the interface:

=========================================  ==========================================================================
Case                                       Rule (interface section)
=========================================  ==========================================================================
``unfavoured_atomic_waits_for_free_slot``  an atomic neither at the retirement pointer nor held for never lowers
                                           ``ld_ready`` under a load every cycle (Atomics, Handshakes); five lags
``held_atomic_ahead_of_drains``            with twelve older stores draining, a held atomic executes within
                                           FILL_HOLD 16 and its lock holds the snoop off (L2 channels, Atomics);
                                           eight grant delays
``late_store_drains_in_free_slots``        a store that asked for nothing by the last beat of a load's fill is not
                                           drained ahead of loads, so no load replays with cause 6 (Stores and the
                                           drain, L2 channels); four trials
=========================================  ==========================================================================

Each trial checks that its set-up happened and fails otherwise. On the RTL before each mend the
atomics run fails at 1.25 and at 1.0 ns, in a private build of the sign-off bench::

    ERROR cycle 16080 (20100.000 ns): unfavoured_atomic_under_loads_lag_1: ld_ready was low with a load offered in the cycle before edge 16061 (store taken at 16052, atomic at 16053, ld_ready low in 1 of the stream's cycles), ...
    ERROR cycle 16457 (20571.250 ns): held_atomic_beside_drain_grant_2: the invalidating snoop of line 0fc018b3, taken in the cycle after its last beat at 16426, was answered 32 cycles after that beat (hit 1), before atomic age 107 ... returned its result or was reported on ord_ ...
    ERROR cycle 21120 (26400.000 ns): late_store_under_loads_gap_40: load age 134, taken at edge 21096, replayed with cause 6 (4 such replays in the stream); the store to line 0fc02020, taken at 21087 and retired at 21092, asked for nothing by the last beat at 21067, ...

The first two failed on the RTL of run 18 (all five lags, and six of eight grant delays), the
third on that of ``5326395`` (all four trials). On the new RTL the twelve runs pass at both
periods. The mended fault is no longer listed in ``tb/pending``; a new row there notes that the
bench's hold-off judge is narrower than the interface's window, which now also counts from the
last lock of the snoop's line.

Layout
------

The first layout of the 1 GHz grade from the new RTL stopped at the flow's floor for detailed
routing: global routes stood at -27.2 ps at SS (TNS -231.7 ps), on the path from
``rob_flush_age[3]`` to the load queue's hold-back bit ``held_q[12]``. Synthesis had drawn the
netlist anew for the small RTL change, and that draw (56,119 cells against 53,458 in run 18)
missed the clock by 60 ps by its own estimate, with the store queue's head read from the miss
table's hold ages as its worst path. Built four times from different seeds, the best draw met
the clock with 3 ps to spare (53,475 cells), and the equivalence proof against the RTL passed
on it. Synthesis now keeps the best of four draws by its estimate in both grades (commit
``2d4bf6a``); at 800 MHz the four lie within 0.5%.

======================================  =====================  =====================
Stage (the flow's own timing, ps)       800 MHz                1 GHz
======================================  =====================  =====================
cells after synthesis                   52,969                 53,475
placed ``scan_en`` insertion, max       399.4 (target 545)     405.8 (target 420)
clock tree, setup SS / hold FF          +34.9 / +5.6           +2.2 / +2.4
global routes, setup SS / hold          +30.5 / +9.2           +6.5 / +5.3
after the ECO round, setup / hold FF    +46.2 / +9.0           +3.0 / +9.6
design area after routing (um2)         24,031                 23,994
======================================  =====================  =====================

Both layouts routed with no overflow and no violation in the router's check. Hold buffers by
cause after the ECO round (``make hold-buffers``):

=========================  ===========================  ===========================
Cause                      800 MHz (tree, route, ECO)   1 GHz (tree, route, ECO)
=========================  ===========================  ===========================
input port to register     1,372 (647, 725, 0)          1,224 (589, 571, 64)
shift                      749 (203, 546, 0)            495 (169, 296, 30)
macro input                0                            0
other                      970 (385, 585, 0)            1,319 (494, 748, 77)
total                      3,091                        3,038
=========================  ===========================  ===========================

The CI steps on these layouts passed in the clones: ``check-floorplan-bad``, ``ci-scan-shift``,
``reset-x-check-bad``, ``equivalence-place`` and ``early`` at 800 MHz, and ``equivalence-place``
and ``early`` at 1 GHz.

.. image:: img/r19_800_routed.png

.. image:: img/r19_1ghz_routed.png

Sign-off
--------

Both clones were made at commit ``eada4b7`` and pulled forward as the synthesis and bench
commits landed; the layouts were built at ``2d4bf6a`` and the sign-off ran at
``1ca40fc``, whose later commits change only the bench and ``tb/pending``, so ``make`` found every
layout stage up to date by content and ran the checks and the command alone. The runs started at
00:00 UTC.

=====  =======================================================================
Clone  Command
=====  =======================================================================
a      ``make signoff PNR_THREADS=8 SIGNOFF_FLAGS="--record -j 6"``
b      ``make signoff GRADE=1ghz PNR_THREADS=8 SIGNOFF_FLAGS="--record -j 6"``
=====  =======================================================================

The project's own checks in ``make signoff`` passed in both: floorplan and scan enable targets
(54.26% and 54.25% placed), Vt mix (SLVT 3.45% of 65,280 cells and 12.67% of 64,868), macro
clock lead and hold, scan shift of 16 of 16 chains, and the four-state reset check with 31 of 31
outputs known. Both runs ended at about 04:00 UTC::

    a: PASS  bench        16 of 16 items passed, 10777 s
    a: PASS  slack        54 of 54 items passed, 11327 s
    a: PASS  mutants      2 of 2 items passed, 13198 s
    a:         note: survivor 21 (all): rtl/lsu_miss_unit.sv:159: 'atomic_wait_line == pipe_line' stuck at 0, ...
    a:         note: survivor 22 (all): rtl/lsu_tag_ctrl.sv:671: '!scrub_valid_q' stuck at 1, ...
    a: SIGNOFF PASS latina_lsu: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    b: PASS  slack        54 of 54 items passed, 7918 s
    b: PASS  mutants      2 of 2 items passed, 14066 s
    b: figures: ... synth_cells=53465 ... power_mw=61.48 ... setup_slack_ns=0.015932 hold_slack_ns=0.009124 ...
    b: SIGNOFF PASS latina_lsu_1ghz: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The records of both runs are in ``runs/signoff.csv``.

=====================================  ===============  ===============  ===============  ===============
Figure (sign-off command)              800 MHz, run 18  800 MHz, run 19  1 GHz, run 18    1 GHz, run 19
=====================================  ===============  ===============  ===============  ===============
setup, worst mode and corner           +50.0 ps         +53.7 ps         +15.4 ps         +15.9 ps
hold at FF                             +8.1 ps          +7.5 ps          +6.5 ps          +9.1 ps
port-register skew (limit 5%)          47.9 ps          53.0 ps          38.0 ps          25.6 ps
cells after synthesis                  52,901           52,959           53,448           53,465
power at the power virus               48.1 mW          48.8 mW          60.1 mW          61.5 mW
IR drop VDD / VSS at the virus         0.82 / 0.71%     0.92 / 0.67%     1.03 / 0.78%     1.02 / 0.84%
line / branch coverage                 99.4 / 98.7%     99.4 / 98.9%     99.4 / 98.7%     99.4 / 98.9%
mutants, release draw (main, control)  93.3 / 100%      93.3 / 100%      93.3 / 100%      93.3 / 100%
=====================================  ===============  ===============  ===============  ===============

The release draw's survivors are 21 and 22 again, with their reasons in ``tb/pending``. The
sustained workload's power and IR run and the IR maps, which ``make signoff`` runs after the
command, were still running when this record was committed, so its sustained figures are not
given here.

``make check-models`` passed on both grades' views with the bound at 25 ps: worst optimism
-0.2 ps in both, worst pessimism 17.0 ps at 800 MHz (``cfg_araddr[8]``) and 15.9 ps at 1 GHz
(``rob_flush_age[5]``), both setup at SS in ``shift``.

The bench check reported after 10,777 s at 800 MHz, against 5,306 s in run 18: the three new
cases sit in the bench's one large main process, whose compile is the long pole of the command.

Not run
-------

No release run (``--release``) was made, so release 1.2 stays the last release. The mutant draws
with seeds 2 and 3, further DRC draws, ``make check-models`` and the hand-off folders were not
run on the new layouts; run 18's figures for them belong to its RTL.
