Run 15: an unsent shared request raised to exclusive, and both grades rebuilt
=============================================================================

Release 1.2's bench held one case that failed on the RTL, ``waiting_miss_beside_retired_store``.
A load misses while the miss requests ahead of it wait on ``l2_req_ready``, and a store to the
same line retires before the load's request is offered. The request went out with
``l2_req_excl`` = 0, because the drain sends no request of its own while a miss for its line is
pending, so the store needed a second round trip for ownership after the fill. This run fixes
the RTL, rebuilds both grades and signs them off again.

RTL and interface
-----------------

The miss table now raises an unsent request (lookup, writeback, invalidate or request state) to
exclusive whenever the oldest retired store or the oldest atomic that has not executed waits for
its line, and the fill is then held for that store or atomic, as it already was for a store or
atomic that asked before the request was offered. The first version of this change, tried in
run 14, made two other runs fail. Both failures were followed to their causes:

==========================================  =========================================  ==========================================
Failure in run 14's attempt                 Cause                                      Fix
==========================================  =========================================  ==========================================
``resets``, seed 7: an exclusive request    a retired store of that line that the      the bench admits such a store (it may still
for line 501 "with no store or atomic"      reference model took as written, because   be queued) in its check of exclusive
                                            a written-back line held its byte already  requests
``random``, seed 3: an ``ord_`` report for  the snoop waited 15 cycles behind an       the bench counts the hold-off from the time
atomic 136 outside the hold-off window      earlier snoop before its hold-off began    the snoop reaches the head of the snoop unit
                                            to count                                   (the later of its transfer and the last
                                                                                       earlier response)
``snoops``, seed 13, and ``random``,        an atomic took its lock while a snoop      the drain lets an atomic lock a line with a
seed 3, after the first fix: the same       waited, because the fill was held for a    waiting snoop only if the fill is held for
kind of ``ord_`` report                     store of the line; the interface allows    that atomic itself (the miss table gives
                                            that only for a fill held for the atomic   each hold's age)
==========================================  =========================================  ==========================================

The third row is an RTL fault of its own, which the new hold for a store made frequent. The
interface's L2 channels section now states the rule with an example, and the sections on
atomics, the drain and snoops state three orders that are free, each for a surviving mutant.
The case runs in the directed run, so ``make known-faults`` is gone.

Layout
------

With the new RTL, synthesis gave 52,078 cells at 800 MHz and 53,184 at 1 GHz (51,617 and 52,600
before). The layout flow stopped twice, and each stop was mended in the shared flow.

The route stage stopped at global route with -37.0 ps of setup at 800 MHz and -27.0 ps at 1 GHz,
under its -25 ps floor for detailed routing. The worst path ran from the snoop line register
through the snoop's hold-off compares and the tag engine's arbitration to ``l2_fill_ready``. The
setup repair on global routes had reached +43.6 ps, and was then taken back whole, because it
cost hold slack at ends that already missed hold (``l2_fill_data`` into the fill register,
-17.6 ps at FF) and that it could not mend. A hold repair without margin now runs first, so the
setup repair starts from ends that meet hold.

The 1 GHz grade's placed ``scan_en`` tree then missed its 420 ps insertion target at one pin,
``u_load_pipe.m_hit_ways_q[1]/SE`` at 435.0 ps. Timing-driven placement had moved that flop 85 um
away from its leaf, and repair drove it through a long wire behind a small buffer (137 ps slew).
After timing-driven placement, every scan enable pin more than 40 um from its driver now moves to
the nearest net of the tree with the same polarity, when that driver is at most half as far away.
This moved 130 pins at 1 GHz and 794 at 800 MHz.

======================================  =====================  =====================
Stage (the flow's own timing, ps)       800 MHz                1 GHz
======================================  =====================  =====================
placed ``scan_en`` insertion, max       475.1 (target 545)     412.7 (target 420)
clock tree, setup SS / hold FF          +59.4 / +5.4           +28.1 / +1.4
global routes, setup SS                 +51.5                  +12.6
routed and extracted, setup / hold FF   +66.6 / +10.9          +17.7 / +7.4
routing violations                      0                      0
======================================  =====================  =====================

Bench
-----

Two further cases check the upgrade for an atomic, younger and older than the load. Each fails
on a copy of the RTL without the atomic's part of the upgrade and passes on this RTL. Written
with ``FILL_HOLD`` at its reset value of 16, the older atomic's case found a second RTL fault:
the atomic for which the fill is held loses its first array slot to another line's install,
backs off for 7 cycles and comes back one cycle after the hold has ended, so a waiting snoop
takes the line and the atomic asks for it again. The interface gives a held store or atomic the
slot within ``FILL_HOLD`` cycles. The cases run with ``FILL_HOLD`` at 255 in the directed run,
and the case at 16 stays in the bench as a listed miss. It runs only under ``+known_faults``,
and ``make known-faults`` checks that it still fails. The fault is not fixed in this run.

The twelve runs of both grades, simulated outside the sign-off command with the bench of commit
``dd90c22``, all passed, and the directed run with ``+known_faults`` failed in that case alone::

    CASE atomic_older_joins_waiting_miss_entry_2_hold_16 fail
    BENCH FAIL: 2 errors in test directed

``make known-faults`` on commit ``8edc982`` ran the sign-off command's bench check (16 of 16
items passed, so the twelve runs pass with the atomic cases) and then the directed run with
``+known_faults``, in which that case alone failed. The sign-off runs below used the bench of
commit ``c32579d``, without the two atomic cases.

Sign-off
--------

Commit ``c32579d`` was cloned twice. The layout stages of each clone had been run on the same
file contents before the commit, and make's stamps go by content, so ``make signoff`` redid no
layout stage after the commit. Both grades ran side by side:

=====  =======================================================================  ============
Clone  Command                                                                  Verdict
=====  =======================================================================  ============
a      ``make signoff PNR_THREADS=8 SIGNOFF_FLAGS="-j 6 --record"``             SIGNOFF PASS
b      ``make signoff GRADE=1ghz PNR_THREADS=8 SIGNOFF_FLAGS="-j 6 --record"``   SIGNOFF PASS
=====  =======================================================================  ============

The command's own run took 79 minutes at 800 MHz and 91 minutes at 1 GHz. Clone a::

    PASS  bench        16 of 16 items passed, 3002 s
    PASS  slack        54 of 54 items passed, 3123 s
    PASS  coverage     3 of 3 items passed, 3282 s
    PASS  ir           2 of 2 items passed, 3773 s
    PASS  mutants      2 of 2 items passed, 4241 s
            note: survivor 21 (all): rtl/lsu_miss_unit.sv:159: 'atomic_wait_line == pipe_line' stuck at 0, ...
            note: survivor 22 (all): rtl/lsu_tag_ctrl.sv:649: '!scrub_valid_q' stuck at 1, ...
            note: survivor 106 (control): rtl/lsu_store_drain.sv:375: '!age_older(flight_age_q, late_flush_age)' stuck at 1 ...
    figures: ... power_mw=48.644 period_ns=1.25 setup_slack_ns=0.085602 hold_slack_ns=0.010173 ...
    SIGNOFF PASS latina_lsu: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Clone b ended with ``power_mw=59.223 period_ns=1 setup_slack_ns=0.033335 hold_slack_ns=0.008079``
and ``SIGNOFF PASS latina_lsu_1ghz`` with the same items. The lock comparison was not
applicable because the clones had no lock folder beside them, and the record comparison because
the runs wrote the record. A later ``--only lock`` run in each clone, with the lock folder beside
it, passed 2 of 2 items. The project's own checks in ``make signoff`` passed in both: floorplan
and scan enable targets, Vt mix, macro clock lead and hold, scan shift of 16 of 16 chains, and
the four-state reset check with 31 of 31 outputs known.

=====================================  ===============  ===============  ===============  ===============
Figure                                 800 MHz, run 12  800 MHz, run 15  1 GHz, run 11    1 GHz, run 15
=====================================  ===============  ===============  ===============  ===============
setup, worst mode and corner           +54.1 ps         +85.6 ps         +21.0 ps         +33.3 ps
hold at FF                             +12.2 ps         +10.2 ps         +6.8 ps          +8.1 ps
port-register skew (limit 5%)          43.8 ps          35.1 ps          27.7 ps          48.8 ps
cells after synthesis                  51,617           52,068           52,600           53,174
power at the power virus               48.0 mW          48.6 mW          60.5 mW          59.2 mW
IR drop VDD / VSS at the virus         0.80 / 0.65%     0.82 / 0.67%     1.02 / 0.87%     1.00 / 0.69%
mutants, release draw (main, control)  93.3 / 100%      93.3 / 95.0%     the same         the same
=====================================  ===============  ===============  ===============  ===============

The 1 GHz grade's port-register skew now stands 1.2 ps under its limit. ``runs/signoff.csv`` was
renewed from both runs.

The release draw's survivors on the new RTL are 21, 22 and 106. Survivor 21 cuts the upgrade at
the load's lookup for a line that an atomic waits for, which the new upgrade of the unsent
request then makes one cycle later with the same outcome, so no port shows it. Survivor 22 is
release 1.2's (parity while a scrub waits), with its reason in ``tb/pending``. Survivor 106 lets
any late flush abort an atomic in flight through the load pipeline, so the atomic backs off and
returns its result a few cycles later. No case yet checks it.

The models of run 15's views passed ``make check-models`` on both grades, and
``check-models-bad`` failed on its bad cases as it should. The worst pessimism was 19.0 ps
(``rob_flush_age[6]``, setup at SS) at 800 MHz and 13.4 ps (``cfg_araddr[8]``) at 1 GHz, with
the bound at 25 ps, and the worst optimism was -0.3 ps or less::

    func     setup  SS        32     -0.4 ctrl_rst_n             19.0 rob_flush_age[6]       25  PASS (3 unread)
    func     hold   FF        30     -1.8 rob_flush_age[4]       12.4 cfg_araddr[8]          25  PASS (3 unread, 2 no hold check)
    check-models 800mhz: PASS, 0 faults

.. image:: img/r15_800_routed.png

.. image:: img/r15_1ghz_routed.png

Hold buffers by cause (``make hold-buffers``) on run 15's layouts after the ECO round:

=========================  ===========================  ===========================
Cause                      800 MHz (tree, route)        1 GHz (tree, route)
=========================  ===========================  ===========================
input port to register     975 (562, 413)               1,090 (784, 306)
shift                      964 (278, 686)               596 (212, 384)
macro input                0                            0
other                      1,476 (284, 1,192)           1,272 (511, 761)
total                      3,415                        2,958
=========================  ===========================  ===========================

Release 1.2's layouts had 2,963 and 2,303 (run 13). The cause of the rise was not traced.

Hand-off
--------

After ``make signoff``, each clone was brought to commit ``0fc4e7a`` (the bench cases and the
renewed record, with no change to the layout's inputs) and ``make delivery RUN=15`` and ``make
delivery GRADE=1ghz RUN=15`` built both hand-off folders. ``check-delivery`` passed 17 of 17
sections on each, with each folder's abstract and pin order compared with the other clone's::

    PASS shared: latina_lsu.lef and latina_lsu_pins.txt byte for byte as in .../rel15/b/build/latina_lsu_1ghz/delivery
    check-delivery of the 800mhz grade: 17 passed, 0 failed
    check-delivery of the 1ghz grade: 17 passed, 0 failed

``make check-delivery-bad`` failed on every bad case as it should in both clones. ``make
delivery-boundary`` reads the functional SS model with its context file. The worst west input
is now ``st_age[0]``, with 569.4 ps left for the neighbour at 800 MHz (budget 500) and 431.5 ps
at 1 GHz (budget 400). Release 1.2's figures were 528.4 and 411.4 ps, at ``rob_flush_age``.

Mutant draws
------------

The draws with seeds 2 and 3 were made again on the new RTL, in clone a at commit ``0fc4e7a``
(``signoff run signoff/latina_lsu.toml --only mutants --seed N -j 4``), so their bench has the two
atomic cases. The release draw is the one of clone a's ``make signoff`` above.

==============  ===========================  ===========================  ====================
Draw            Release 1.2 (run 14)         Run 15                       Survivors in run 15
==============  ===========================  ===========================  ====================
release draw    93.3%, 100%                  93.3%, 95.0%                 21, 22, 106
seed 2          80.0%, 90.0%                 80.0%, 95.0%                 1, 5, 6, 12, 16, 29,
                                                                          108
seed 3          93.3%, 100%                  90.0%, 100%                  13, 25, 31
==============  ===========================  ===========================  ====================

The bars are 85% of the main draw and 70% of the control draw, so the seed 2 draw still fails
its main bar::

    FAIL  mutants      1 of 2 items passed, 1412 s
            fail all: 80 % (at least 85), 24 of 30 caught (0 others proved equivalent, 1 set aside)

The new cases now catch release 1.2's seed 2 survivors 28 (the pseudo-LRU pair 6-7) and 100
(the snoop's lock query against an executing atomic). Survivors 1, 5, 6, 12, 13, 16, 22 and 31
keep their reasons in ``tb/pending``, and 21 is explained above. Survivors 25 (the reserved way
of miss-table entry 2 counted during its lookup), 29 (a high address bit of the load queue's
result check) and 106 (a late flush aborting an older atomic in flight) are new with this RTL
and have no case yet. Survivor 108 is release 1.2's 107 (the fill hold passed to a drain that
asks during its own lookup), which the new upgrade may have made reachable. It was not
analysed again.

Not done
--------

The release run (``signoff run --release``) of run 15's layouts was not made in this run, so
release 1.2 (commit ``c00761a``) stays the released design, and its hand-off figures in the
integration notes are those of runs 11, 12 and 14. The lock comparison was not applicable in the
two ``make signoff`` runs, because no lock folder stood beside the clones, and was run on its own
afterwards. The fault of the fill
hold for an atomic is not fixed, and survivors 25, 29, 106 and 108 have no case. The seed 2
draw fails its main bar.
