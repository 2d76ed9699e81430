Run 16: release 1.2 with the fill hold fixed for an atomic, and cases for the surviving mutants
===============================================================================================

Run 15 left one RTL fault that its own bench cases had found, four mutant survivors without a
case, and no release run of its layouts. This run fixes the fault, adds the cases, rebuilds both
grades from one commit, ``034865a``, and signs them off and releases them from clones of it.

RTL
---

With ``FILL_HOLD`` at its reset value of 16, an atomic for which a fill was held could lose its
first array slot to another line's install. It then backed off for 7 cycles and came back one
cycle after the hold had ended, so a snoop waiting for the line took it, and the atomic asked
for the line again. The interface gives a held store or atomic the array slot within
``FILL_HOLD`` cycles. An atomic that did not execute now skips the back-off when its line's fill
is held for it (commit ``7ee253b``, one condition in the store drain), so it comes back at
once, before the hold ends. The interface needed no change; the back-off is not part of it.

The case of run 15 that showed the fault had also been misread. Under ``+known_faults`` it ran
right after its ``FILL_HOLD`` 255 twin and reused that twin's lines, so in run 15's ``make
known-faults`` it failed in its setup ("the load ... did not miss"), not at the fault. Each
variant now has lines of its own, and the fill latencies are set so that the last busy line
installs 0 to 9 cycles after the atomic's line. On run 15's RTL the variants with lags 2 to 5
fail at the fault (the snoop finds the line clean and the atomic asks again); on the new RTL all
twenty pass. They run in the directed run, and ``make known-faults`` is gone with its last case.

Bench
-----

Cases for the survivors of run 15's draws, each with the interface rule it checks, first stated
in the interface where it was silent (commit ``034865a``):

========================================================  ================================  ===============================================
Case                                                      Survivor (run 15's draw)          Rule (interface section)
========================================================  ================================  ===============================================
``younger_flushes_beside_atomic_from_0`` to ``_3``        106, release draw, control        a flush of younger ages does not hold an atomic
                                                                                            up; its result within 24 cycles (Atomics)
``result_check_bit_32_atomic_low``, ``_high``             29, seed 2                        each event compares the whole address
                                                                                            (Ordering replay)
``victim_after_own_way_set_19``,                          25, seed 3                        when a way is pending, and that a miss in its
``victim_beside_invalidation_set_23_lag_0`` to ``_2``                                       lookup holds none (L2 channels)
========================================================  ================================  ===============================================

Survivor 108 of the seed 2 draw gets no case: the hold passed to the drain head gives the same
age in every cycle in which the drain can ask, and the two differ only for a request already
offered whose held line is not in E or M, which needs an exclusive request granted S or a tag
parity error on the held line. The coverage check agrees: line 586 of the miss unit, that
branch, is the first line it lists as never reached. Each case was seen to fail on its mutant
in a bench built from run 15's draw and to pass on the RTL.

Layout
------

With the new netlist the placed ``scan_en`` tree missed its 545 ps target at 800 MHz (575.5 ps
at ``u_data_array.way[6].dword_q[27]/SE``, 19 pins past it). Timing-driven placement had resized
a leaf of 20 loads to a BUFx3 behind a branch resized to a BUFx2, and the port buffer with two
repair buffers took 186 ps on the trunk from the south edge to the root. Each tree buffer now
gets back its built master after the far pins are moved, and the port buffer is sized as the
root and kept from resizing until placement ends (commit ``350e877``, shared by both grades).
Two other ideas were tried on the same netlist and dropped: placing each tree buffer again at
the centre of its loads gave 580.8 ps, and keeping the whole tree from the placement's repair
gave 643.3 ps.

======================================  =====================  =====================
Stage (the flow's own timing, ps)       800 MHz                1 GHz
======================================  =====================  =====================
placed ``scan_en`` insertion, max       514.1 (target 545)     411.5 (target 420)
clock tree, setup SS / hold FF          +51.3 / +1.4           +19.9 / +5.1
global routes, setup SS / hold          +15.8 / +6.1           +22.7 / +10.3
after the ECO round, setup / hold FF    +12.5 / +6.9           +40.3 / +10.3
======================================  =====================  =====================

Sign-off
--------

Commit ``034865a`` was cloned twice, with the lock folder beside the clones. The layout stages
had been run in each clone on the same file contents before the commit, and make's stamps go by
content, so ``make signoff`` redid no layout stage. Both grades ran side by side:

=====  =======================================================================  ============
Clone  Command                                                                  Verdict
=====  =======================================================================  ============
a      ``make signoff PNR_THREADS=8 SIGNOFF_FLAGS="-j 6 --record"``             SIGNOFF PASS
b      ``make signoff GRADE=1ghz PNR_THREADS=8 SIGNOFF_FLAGS="-j 6 --record"``   SIGNOFF PASS
=====  =======================================================================  ============

Clone a::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  bench        16 of 16 items passed, 3365 s
    PASS  slack        54 of 54 items passed, 3613 s
    PASS  ir           2 of 2 items passed, 4932 s
    PASS  mutants      2 of 2 items passed, 5214 s
            note: survivor 21 (all): rtl/lsu_miss_unit.sv:159: 'atomic_wait_line == pipe_line' stuck at 0, ...
            note: survivor 22 (all): rtl/lsu_tag_ctrl.sv:649: '!scrub_valid_q' stuck at 1, ...
    PASS  clocks       21 of 21 items passed, 5848 s
    figures: ... synth_cells=52096 ... power_mw=48.545 period_ns=1.25 setup_slack_ns=0.023628 hold_slack_ns=0.006235 ...
    SIGNOFF PASS latina_lsu: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Clone b ended with ``power_mw=60.66 period_ns=1 setup_slack_ns=0.045739 hold_slack_ns=0.004616``
and ``SIGNOFF PASS latina_lsu_1ghz`` with the same items. The record comparison was not
applicable because the runs wrote the record, which is committed as ``fd08377``. The project's
own checks in ``make signoff`` passed in both: floorplan and scan enable targets, Vt mix, macro
clock lead and hold, scan shift of 16 of 16 chains, and the four-state reset check with 31 of 31
outputs known.

=====================================  ===============  ===============  ===============  ===============
Figure (sign-off command)              800 MHz, run 15  800 MHz, run 16  1 GHz, run 15    1 GHz, run 16
=====================================  ===============  ===============  ===============  ===============
setup, worst mode and corner           +85.6 ps         +23.6 ps         +33.3 ps         +45.7 ps
hold at FF                             +10.2 ps         +6.2 ps          +8.1 ps          +4.6 ps
port-register skew (limit 5%)          35.1 ps          35.9 ps          48.8 ps          37.9 ps
cells after synthesis                  52,068           52,096           53,174           52,664
power at the power virus               48.6 mW          48.5 mW          59.2 mW          60.7 mW
IR drop VDD / VSS at the virus         0.82 / 0.67%     0.81 / 0.57%     1.00 / 0.69%     1.03 / 0.86%
line / branch coverage                 n/a              99.4 / 98.7%     n/a              99.4 / 98.7%
bench simulation, twelve runs          n/a              5.7 s            n/a              6.9 s
mutants, release draw (main, control)  93.3 / 95.0%     93.3 / 100%      the same         93.3 / 100%
=====================================  ===============  ===============  ===============  ===============

The 800 MHz grade's setup margin fell from +85.6 to +23.6 ps with the new placement. The worst
path runs from ``st_age[1]`` through the store queue's age compare into
``u_store_queue.u_age_matrix.g_row[8].g_column[11].g_pair.older_q``. In the flow's report after
the ECO round (+12.5 ps there) its clock reaches that register at 346.3 ps at SS, 64.4 ps before
the reference register from which the input delay counts (410.7 ps), so the early capture costs
the path 64 ps. Why the clock tree placed that register early in this layout was not followed
further.

Hold buffers and models
-----------------------

Hold buffers by cause (``make hold-buffers``) after the ECO round:

=========================  ===========================  ===========================
Cause                      800 MHz (tree, route)        1 GHz (tree, route)
=========================  ===========================  ===========================
input port to register     1,031 (731, 300)             713 (489, 224)
shift                      517 (122, 395)               663 (223, 440)
macro input                0                            0
other                      1,571 (338, 1,233)           504 (234, 270)
total                      3,119                        1,880
=========================  ===========================  ===========================

``make check-models`` passed on both grades' views, with the bound at 25 ps; the worst
pessimism was 19.6 ps at 800 MHz (``rob_flush_age[2]``, setup at SS) and 22.8 ps at 1 GHz
(``cfg_araddr[8]``), and the worst optimism -0.3 ps::

    func     setup  SS        32     -0.3 rst_n                  19.6 rob_flush_age[2]       25  PASS (3 unread)
    func     hold   FF        30     -1.9 rob_flush_age[5]        8.2 snp_req_addr[12]       25  PASS (3 unread, 2 no hold check)
    check-models 800mhz: PASS, 0 faults

``make check-models-bad`` failed on its bad cases as it should in both clones.

.. image:: img/r16_800_routed.png

.. image:: img/r16_1ghz_routed.png

Release and hand-off
--------------------

After ``make signoff``, each clone ran the release run of its configuration, the two side by
side, with ``make delivery`` beside each:

=====  ======================================================================  ============
Clone  Command                                                                 Verdict
=====  ======================================================================  ============
a      ``signoff run signoff/latina_lsu.toml --release -j 6 --out ...``         SIGNOFF PASS
b      ``signoff run signoff/latina_lsu_1ghz.toml --release -j 6 --out ...``    SIGNOFF PASS
=====  ======================================================================  ============

Each run took 114 and 107 minutes (10:36 to 12:31 and 10:38 to 12:25 UTC). Clone a::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  bench        16 of 16 items passed, 4131 s
    PASS  slack        54 of 54 items passed, 4870 s
    PASS  mutants      2 of 2 items passed, 6177 s
    PASS  clocks       21 of 21 items passed, 6843 s
    PASS  record       23 of 23 items passed, 0 s
    figures: ... power_mw=48.545 period_ns=1.25 setup_slack_ns=0.023628 hold_slack_ns=0.006235 ...
    SIGNOFF PASS latina_lsu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Clone b ended with ``power_mw=60.66 period_ns=1 setup_slack_ns=0.045739 hold_slack_ns=0.004616``,
``PASS  record  23 of 23`` and ``SIGNOFF PASS latina_lsu_1ghz: 29 passed`` with the same items
not applicable. The figures equal those of ``make signoff``, and the release draw of mutants left
the same survivors, 21 and 22.

The clones stood at commit ``034865a``, with ``runs/signoff.csv`` as their own ``--record`` had
renewed it; that file is committed as ``fd08377``, and no other file differed from the commit.

``make delivery RUN=16`` and ``make delivery GRADE=1ghz RUN=16`` built both hand-off folders, and
``check-delivery`` passed 17 of 17 sections on each. Run again with the other clone's folder
beside it, the shared check compared the abstract and pin order::

    PASS shared: latina_lsu.lef and latina_lsu_pins.txt byte for byte as in .../rel16/b/build/latina_lsu_1ghz/delivery
    check-delivery of the 800mhz grade: 17 passed, 0 failed
    check-delivery of the 1ghz grade: 17 passed, 0 failed

``make check-delivery-bad`` failed on every bad case as it should in both clones. ``make
delivery-boundary`` reads the functional SS model with its context file; the worst west input is
now ``st_age[1]`` with 502.2 ps left for the neighbour at 800 MHz (budget 500, so 2.2 ps spare),
and ``st_age[4]`` with 435.4 ps at 1 GHz (budget 400)::

    ld_*, st_*, rob_*      input  clk          500   191 st_age[1]              298.0   502.2     2.2  (6 ports without arcs)
    ld_*, st_*, rob_*      input  clk          400   191 st_age[4]              141.8   435.4    35.4  (6 ports without arcs)

No further DRC draw (``--only drc --seed N``) was made on run 16's layouts: the two release runs
ran to the end of the session's time, and the sign-off runs are kept two at a time. The release
and ``make signoff`` runs each judged the command's own draw of 98 of the 486 windows; the four
further draws of run 13 were of the earlier layouts.

Mutant draws
------------

The draws with seeds 2 and 3 were made on commit ``034865a``
(``signoff run signoff/latina_lsu.toml --only mutants --seed N -j 3``). The release draw is the
one of clone a's ``make signoff``.

==============  ===========================  ===========================  ===========================
Draw            Run 15                       Run 16 (``034865a``)         Survivors in run 16
==============  ===========================  ===========================  ===========================
release draw    93.3%, 95.0%                 93.3%, 100%                  21, 22
seed 2          80.0%, 95.0%                 76.7%, 90.0%                 1, 5, 6, 12, 16, 23, 25;
                                                                          control 92, 108
seed 3          90.0%, 100%                  93.3%, 100%                  13, 31
==============  ===========================  ===========================  ===========================

The draws on the new RTL pick partly other mutants than run 15's. Survivors 1, 5, 6, 12, 13,
16, 21, 22, 31 and 108 keep their reasons in ``tb/pending``. Survivors 23 and 25 (a replay result
that does not free load-queue entry 38 or 29) and control survivor 92 (the drain's read wait
counted in every state) are new, and get cases in commit ``fe5f986``, after the release commit:

========================================================  ================  ===============================================
Case                                                      Survivor          Rule (interface section)
========================================================  ================  ===============================================
``replayed_load_not_flagged_in_every_entry``              23, 25            a replayed load is not performed until taken
                                                                            again, and its entry is free at once
                                                                            (Ordering replay, Handshakes)
``drain_read_beside_fill_*``, ``drain_read_wait_*``       92                a drain ahead of loads is delayed by beats into
                                                                            its way by those cycles only (Stores and the
                                                                            drain)
========================================================  ================  ===============================================

Each fails on its mutant in a bench built from the seed 2 draw and passes on the RTL. The sign-off
command's bench check passed on ``fe5f986`` (``--only design,bench``), but its mutant check was
not run there: a draw started beside the two release runs was stopped to keep to two sign-off
runs at a time, so the catch of 23, 25 and 92 rests on those benches alone.

Not done
--------

The seed 2 draw fails its main bar of 85% on the release commit (76.7%), and would reach 83.3%
with the cases of ``fe5f986``, still under it; its other survivors have reasons. The release
commit's bench lacks the cases of ``fe5f986``. The 800 MHz setup margin's fall was not traced.
The ``ord_`` eviction window of the bench was traced in the RTL with a private probe: the RTL
reports an eviction 2 cycles after it writes the victim's tag invalid, and offers the set's miss
request 1 to 6 cycles after that write while ``l2_req_ready`` is high, but without bound while the
L2 holds it low. The bench's window (3 cycles before to 8 after the report) passed all twelve runs
(the request came 1 cycle before the report in 413 of 414 such reports), and failed on the
unchanged RTL when a private copy of the bench held ``l2_req_ready`` at 10%. The bench is not
changed; the finding and the fix it needs are in ``tb/pending``.
