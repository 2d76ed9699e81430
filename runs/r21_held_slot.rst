Run 21: a held atomic or store keeps every array slot user out of its way, both grades laid out again
=====================================================================================================

Release 1.3 let an atomic whose fill is held for it lose the array slot for its whole hold to
other lines' fill beats, their install tag writes, the tag engine's reads and snoop or victim data
reads, so the L2 could snoop the line away before the atomic ever ran. A held retired store could
lose its drain's cycles in the same way. The RTL now keeps those users out of a held access's
way, two bench cases show the fault on the old RTL, and both grades were laid out again from the
new netlists. Two faults of the layout flow showed on the way and were mended. ``make signoff``
of each grade, from the run 19 clones brought to commit ``f4c3bdc``, gave ``SIGNOFF PASS``.

RTL
---

A held atomic's read was granted through the load grant, which yields to every other user of
the slot. A losing atomic comes back about seven cycles later, so two losses use up a FILL_HOLD
of 16. Fill beats and tag writes are fixed a cycle or two ahead and cannot wait, so a rank in the
arbiter alone would not help. The mend (commit ``f799430``) works ahead of the atomic's cycle
in I instead:

=====================================  ======================================================================
Held access                            What keeps the slot free for it
=====================================  ======================================================================
atomic, while it waits to be taken     the tag engine starts nothing, ``l2_fill_ready`` falls, and the
                                       atomic is taken only after two cycles of waiting, so no fill beat or
                                       tag write is due in its cycle in I
atomic in I                            engine read, snoop or victim read and drain accesses wait a cycle
atomic in A                            the engine still waits, so no read-modify-write of its set is open
                                       when it checks its line in T
store, while its drain works           the engine picks the drain's lookup first, no fill beat is taken
                                       while the drain looks its line up and asks for the slot, and its
                                       read goes ahead of snoop and victim reads
=====================================  ======================================================================

Two related lines changed with it: a load's grant now yields to the engine's grant rather than
its request, since a request may now wait, and a parity scrub is released when the engine grants
it, not when it is picked. The drain's own gate for a held atomic is replaced by the engine
pause. The specification's slot order now names every user, and the interface states when
``l2_fill_ready`` falls for a held access and what can still take a held store's cycles (commit
``0307820``).

Bench
-----

Two cases in ``tb/lsu_slot_cases.svh`` run in the atomics run (commit ``f4c3bdc``), written from
the interface:

==================================  ==========================================================================
Case                                Rule (interface section)
==================================  ==========================================================================
``held_atomic_beside_other_fills``  an atomic whose line is held locks it within FILL_HOLD while three other
                                    lines' twelve beats arrive 0 to 6 cycles after its last beat, one trial
                                    with an M line's snoop data read as well; the snoop of its line taken
                                    right after the last beat is not answered before the atomic's result or
                                    report (L2 channels, Atomics); eight trials
``held_store_beside_other_fills``   a retired store whose line is held drains within FILL_HOLD while other
                                    lines' beats go into its way, beside a load at every edge or two M
                                    lines' snoop data reads; the snoop taken right after the last beat
                                    answers dirty with the store's bytes (L2 channels, Stores and the
                                    drain); four trials
==================================  ==========================================================================

On the RTL of release 1.3 both fail at 1.25 and at 1.0 ns, with the same messages at both
periods::

    ERROR cycle 23469: held_atomic_beside_other_fills_2: the invalidating snoop of line 0fc032f3, taken in the cycle after its last beat at 23438, was answered 32 cycles after that beat (hit 1), before atomic age 14 ... returned its result or was reported on ord_; ... 12 beats of other lines were taken from edge 23441 in that time
    ERROR cycle 24128: held_store_beside_other_fills_0: the invalidating snoop of line 0fc03c02, taken in the cycle after its last beat at 24085, was answered 44 cycles after that beat with hit 1 dirty 1 and without the bytes of store age 17 ...; ... 12 beats of other lines were taken into its way from edge 24090, with a load offered at every edge

The store case failed on the old RTL only with a load at every edge; about 300 variations
without the load stream drained in time. On the new RTL the twelve runs pass at both periods, and
the atomics run takes about 2,760 more cycles. Run as a hold-off in a private build, the first
atomic trial locked 23 cycles after the snoop's transfer, behind the installs of the other lines,
and was reported 326 cycles after it with HOLDOFF_LIMIT 300: inside the interface's window, but
past the bench's narrower judge (``tb/pending``, ``ord_holdoff_window``), so the case lets the core
go before the limit.

Layout
------

Both grades were laid out from clones of the run 19 layouts brought to each commit, with
``make eco PNR_THREADS=8``. Two faults of the flow stopped the first tries, both at 1 GHz.

The ECO round of ``f799430`` stopped on an overflow that its incremental route never had::

    [WARNING GRT-1279] This global route stored no congestion markers. The 1 markers in category "Global route" are from an earlier global route; ...
    Error: eco.tcl, 189 eco: the incremental global route overflows on 1 gcell edges

The route stage's first global route had stored one marker in an intermediate pass and finished
with no overflow, and a later route that finds no congestion writes the old markers into the
report that it is asked for. The route stage already dropped the markers before each whole route;
the incremental routes after repair and in the ECO round now do too (commit ``92d8e2c``).

The next layout failed the project's own scan enable check at placement::

    scan enable: 10036 pins, insertion 140.5 to 440.5 ps (mean 307.1 ps) at SS, target 420 ps
    FAIL scan enable: 3 of them past the 420 ps target, the latest u_tag_ctrl.pending_row_q[168]$_DFF_P_/SE at 440.5 ps

The path ran through the leaf ``scan_enable_191`` (37 loads) and a BUFx2 that repair had put on
three far loads, 103.3 ps with a slew of 161 ps; legalization had left one of the three flops
98 um from its leaf. Loads that legalization carries away are now hung on a nearer net of the tree
once more before the second repair, repair buffers counted as tree nets (commit ``06074e8``). The
latest pin then stood at 412.2 ps.

======================================  =====================  =====================
Stage (the flow's own timing, ps)       800 MHz                1 GHz
======================================  =====================  =====================
cells after synthesis                   53,178                 53,758
synthesis estimate                      met, 8 ps to spare     missed by 32 ps
placed ``scan_en`` insertion, max       424.7 (target 545)     412.2 (target 420)
clock tree, setup SS / hold FF          +29.2 / +5.7           -7.1 / +1.8
global routes, setup SS / hold          +34.1 / +4.6           -2.7 / +6.2
after the ECO round, setup / hold FF    +57.0 / +7.2           +1.3 / +5.9
design area after routing (um2)         23,986                 24,135
======================================  =====================  =====================

The 800 MHz grade's first global route overflowed on 5 gcell edges with the M2 and M3 shares at
0.25 and 0.1 and routed clean at 0.15 and 0.05, as the route stage provides. Both layouts routed
with no overflow and no violation in the router's check. Hold buffers by cause after the ECO
round (``make hold-buffers``):

=========================  ===========================  ===========================
Cause                      800 MHz (tree, route, ECO)   1 GHz (tree, route, ECO)
=========================  ===========================  ===========================
input port to register     1,114 (720, 394, 0)          1,176 (763, 413, 0)
shift                      692 (238, 454, 0)            695 (226, 469, 0)
macro input                0                            0
other                      991 (436, 555, 0)            2,042 (427, 1,615, 0)
total                      2,797                        3,913
=========================  ===========================  ===========================

The 1 GHz grade's route stage added 1,615 hold buffers at other registers, against 748 in run
19, for a setup margin that is thinner than run 19's at every stage.

.. image:: img/r21_800_routed.png

.. image:: img/r21_1ghz_routed.png

Sign-off
--------

Both clones were brought to commit ``f4c3bdc``, whose bench commit changes no layout input, so
``make`` found every layout stage up to date by content. The runs started at 11:53 UTC:

=====  =========================================================================
Clone  Command
=====  =========================================================================
a      ``make signoff PNR_THREADS=8 SIGNOFF_FLAGS="--record -j 6"``
b      ``make signoff GRADE=1ghz PNR_THREADS=8 SIGNOFF_FLAGS="--record -j 6"``
=====  =========================================================================

The project's own checks in ``make signoff`` passed in both: floorplan and scan enable targets
(54.32% and 54.31% placed), Vt mix (SLVT 2.76% of 64,669 cells and 12.80% of 66,701), macro
clock lead and hold, scan shift of 16 of 16 chains, and the four-state reset check with 31 of 31
outputs known. The command's verdicts came at about 13:02 UTC::

    a: PASS  bench        16 of 16 items passed, 1307 s
    a: PASS  slack        54 of 54 items passed, 1809 s
    a: PASS  mutants      2 of 2 items passed, 3396 s
    a:         note: survivor 21 (all): rtl/lsu_miss_unit.sv:160: 'atomic_wait_line == pipe_line' stuck at 0, ...
    a:         note: survivor 22 (all): rtl/lsu_tag_ctrl.sv:674: '!scrub_valid_q' stuck at 1, ...
    a: SIGNOFF PASS latina_lsu: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    b: PASS  slack        54 of 54 items passed, 1406 s
    b: figures: ... synth_cells=53758 ... power_mw=60.95 ... setup_slack_ns=0.0091 hold_slack_ns=0.005551 ...
    b: SIGNOFF PASS latina_lsu_1ghz: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The records of both runs are in ``runs/signoff.csv``.

=====================================  ===============  ===============  ===============  ===============
Figure (sign-off command)              800 MHz, run 19  800 MHz, run 21  1 GHz, run 19    1 GHz, run 21
=====================================  ===============  ===============  ===============  ===============
setup, worst mode and corner           +53.7 ps         +63.8 ps         +15.9 ps         +9.1 ps
hold at SS                             +27.4 ps         +18.8 ps         +22.5 ps         +10.6 ps
hold at FF                             +7.5 ps          +6.1 ps          +9.1 ps          +5.6 ps
port-register skew (limit 5%)          53.0 ps          27.6 ps          25.6 ps          24.1 ps
cells after synthesis                  52,959           53,178           53,465           53,758
power at the power virus               48.8 mW          48.9 mW          61.5 mW          61.0 mW
IR drop VDD / VSS at the virus         0.92 / 0.67%     0.83 / 0.60%     1.02 / 0.84%     1.00 / 0.71%
line / branch coverage                 99.4 / 98.9%     99.4 / 98.9%     99.4 / 98.9%     99.4 / 98.9%
mutants, release draw (main, control)  93.3 / 100%      93.3 / 100%      93.3 / 100%      93.3 / 100%
=====================================  ===============  ===============  ===============  ===============

The release draw's survivors are 21 and 22 again, with their reasons in ``tb/pending``. The DRC
deck passed its release draw of 98 windows in both grades. The sustained workload's power and IR
run, which ``make signoff`` runs after the command, gave 40.7 mW at 800 MHz (IR drop 0.77% on VDD
and 0.49% on VSS) and 50.6 mW at 1 GHz (0.94% and 0.61%), and the IR maps of both workloads were
drawn.

``make ci`` in a clean clone of commit ``eadded1`` (the bench, flow and pending-list commits of
this run, before its records) passed every step of its three lanes in 790 s on 15 cores, with an
empty home folder.

Not run
-------

No release run (``--release``), no mutant draws with seeds 2 and 3, no further DRC draws, no
``make check-models`` and no hand-off folders were made in this run; run 22 made them on these
layouts (release 1.4). The interface's
response time of a snoop that changes a clean line's state (edge s+7) now also needs no atomic for
which a fill is held to be waiting, since the tag engine pauses for one; no other figure of the
interface changed.
