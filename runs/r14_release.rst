Run 14: release 1.2, timing models for every mode, hand-off by grade, and the bench against every survivor
==========================================================================================================

Release 1.2 changes no RTL and no layout. Its views are written again from the released layouts,
run 12's at 800 MHz (DEF SHA-256 ``351bd174...``) and run 11's at 1 GHz (``cc29c19e...``), and
its bench grows to answer the mutants that survived. The layout flow was run again on the working
tree and gave the same DEFs byte for byte.

Timing models of every mode
---------------------------

The views stage now writes a model for each mode group (``func``, ``shift``, ``capture``) and
corner, each in a session of its own, two sessions at a time, and a context file for each mode
group. The names and the use of the models are in the integration notes, section Timing models.

Before changing how the models are written, we held release 1.1's way of writing them against
flat timing of the same netlist and SPEF. That found three optimisms, which the new models
remove:

============================================  ==========================  ==============================
Cause in release 1.1's models                 Optimism found              Fix
============================================  ==========================  ==============================
clock-to-output arcs without derates, and     up to 42 ps late at SS,     the context file derates the
none given to the chip                        21 ps early at FF           model's arcs by 1.06 and 0.94
reset arcs against the synchronizer's clock   361 ps (``rst_n``),         reset pins taken from a second
latency                                       348 ps (``ctrl_rst_n``)     model with an ideal clock there
the router's timer against sign-off's         0.9 ps setup, 0.4 ps hold   derates widened by one point
============================================  ==========================  ==============================

The west-port gap of release 1.1's notes (570 against 554 ps at 800 MHz, 450.3 against 421.0 ps
at 1 GHz) was followed term by term. It is not in the model. The notes counted the neighbour's
time from the mean latency, while sign-off counts from the late, derated arrival at a reference
register (+20.6 ps of derate and +13.0 ps of register above the mean at 800 MHz, +19.6 and
+13.0 ps at 1 GHz). ``make delivery-boundary`` now counts from the reference register of the
functional constraints:

===================================  ============  ===================  ===================
Worst west input                     Sign-off      Release 1.1 notes    Release 1.2 model
===================================  ============  ===================  ===================
800 MHz, ``rob_flush_age[2]``        554.1 ps      569.9 ps             528.4 ps
1 GHz, ``rob_flush_age[1]``          421.0 ps      450.3 ps             411.4 ps
===================================  ============  ===================  ===================

``make check-models`` passed on both grades, with 65 sampled ports each and a pessimism bound of
25 ps. The 800 MHz report::

    mode     check  corner ports              worst optimism             worst pessimism  bound  verdict
    func     setup  SS        32     -0.3 ctrl_rst_n             23.1 rob_flush_age[2]       25  PASS (3 unread)
    func     hold   FF        30     -2.7 rob_flush_age[2]       11.9 ld_addr[5]             25  PASS (3 unread, 2 no hold check)
    shift    setup  SS        31     -0.3 ctrl_rst_n             24.1 rob_flush_age[2]       25  PASS (3 unread, 1 constant)
    shift    max    SS        30     -6.6 cfg_rdata[27]           8.6 l2_fill_ready          25  PASS
    check-models 800mhz: PASS, 0 faults

and ``make check-models-bad`` failed as it should::

    FAIL func SS: setup at rob_flush_age[2]: the model is 433.580 ps more optimistic than flat timing
    FAIL shift_SS_model: ... latina_lsu_800mhz_shift_SS/latina_lsu is loaded, not a model of this grade and mode

The 1 GHz grade passed with at most 16.0 ps of pessimism, and its bad case failed at 170.6 ps.

Hand-off by grade
-----------------

Every grade-specific view now carries the grade in its file name, the models also in their
library names, and the manifest names the grade. ``check-delivery`` takes the grade from the
grade's own configuration. Run on folders built from the views above, before the release, every
section passed on both grades::

    PASS liberty/func: SS, TT, FF models of library latina_lsu_800mhz_func_CORNER, ports as in the netlist,
         each read with latina_lsu_800mhz_func_context.sdc without a warning, which stops the timer on the
         other grade's library
    PASS shared: latina_lsu.lef and latina_lsu_pins.txt byte for byte as in build/dtest/latina_lsu_1ghz

The bench
---------

Each survivor of release 1.0's draw, and of two further draws with the seeds 2 and 3 (chosen
once), was first read in the RTL and the mutant list, and the interface document was made to
state the behaviour that it changes, or to say that the order there is free. Then a case was
written and seen to catch the mutant, or a reason was listed in ``tb/pending``. The tag parity
error is injected by a stored-bit fault of the tag macro's model, selected by a plusarg on the
directed run. Every ``ord_`` report is now held to the events that the interface admits as its
causes, within their windows, and four runs start the macros from random contents.

==============  ==================================  ==================================
Draw            Before (main, control)              After (main, control)
==============  ==================================  ==================================
release 1.0's   28 of 30, 16 of 20 (93.3%, 80.0%)   28 of 30, 20 of 20 (93.3%, 100%)
seed 2          20 of 30, 13 of 20 (66.7%, 65.0%)   24 of 30, 18 of 20 (80.0%, 90.0%)
seed 3          21 of 30, 15 of 20 (70.0%, 75.0%)   28 of 30, 20 of 20 (93.3%, 100%)
==============  ==================================  ==================================

The bars are 85% of the main draw and 70% of the control draw, so the seed 2 draw still fails
its main bar. Its survivors are 1 and 100 (a snoop against a new lock, not reached by a sweep),
5 and 16 (no behaviour that the interface defines), 6 (a narrow tag engine race), 12 (a counter
carry that only 2^20 events reach), 28 (a pseudo-LRU bit that the victim order cases do not
reach) and 107 (a fill hold passed in the two cycles of a drain's lookup). Release 1.0's draw
keeps 22 (parity error while a scrub waits) and 30 (``l2_fill_ready`` during a tag update of the
set), and the seed 3 draw keeps 13 (a counter carry at 2^28) and 31 (no port change).
``tb/pending`` gives each its reason. The draws with seeds 2 and 3 were run on the bench of the
working tree and again on a clean checkout of the release commit, with the same survivors, and the
release draw as part of each grade's sign-off run below.

Coverage rose from 98.0% of lines and 97.3% of branches to 99.38% (1,443 of 1,452) and 98.82%
(586 of 593). The twelve runs took 5.9 s of simulation together at 800 MHz, on a loaded
machine 14.9 s at 1 GHz, against the 40 s bar.

One new case, ``waiting_miss_beside_retired_store``, fails on the RTL. A load's miss request that
waits behind another entry's request goes out shared although a store that retired after the
load's lookup waits to own the line, because the drain does not ask while a miss for its line is
pending. The interface's rule in L2 channels can be read at the lookup, where the RTL meets it,
or until the request is offered. We tried an RTL change in which the waiting store upgrades the
unsent request and takes the fill hold. It made two other runs fail (an ``ord_`` report for an
atomic outside its admitted windows, and an exclusive request after a reset), so it was not
taken, and the layouts were not rebuilt. The case stays in the bench, outside the sign-off runs,
and ``make known-faults`` checks that it still fails.

Release runs
------------

Release 1.2 is commit ``c00761a``. Two clean clones of it were made, each with ``../shared``
beside it for the lock comparison, and run two at a time:

=====  ====================================================================  ==============  =========
Clone  Command                                                               Verdict         Wall time
=====  ====================================================================  ==============  =========
a      ``make signoff PNR_THREADS=8 SIGNOFF_FLAGS="-j 4"``                   SIGNOFF PASS    151 min
a      ``signoff run signoff/latina_lsu.toml --release -j 7``                SIGNOFF PASS    68 min
b      ``make signoff GRADE=1ghz PNR_THREADS=8 SIGNOFF_FLAGS="-j 4"``        SIGNOFF PASS    156 min
b      ``signoff run signoff/latina_lsu_1ghz.toml --release -j 7``           SIGNOFF PASS    68 min
=====  ====================================================================  ==============  =========

The ``make signoff`` times include synthesis, the layout flow and the sustained workload's run.
Both clones built the released layouts again: the DEFs after the ECO round have the SHA-256
``351bd174...`` and ``cc29c19e...``, as in runs 12 and 11. Every figure of the record check lay
within 2% of ``runs/signoff.csv``, so the file was not renewed. Clone a, ``make signoff``::

    PASS  slack        54 of 54 items passed
    PASS  ir           2 of 2 items passed
    PASS  mutants      2 of 2 items passed
            note: survivor 22 (all): rtl/lsu_tag_ctrl.sv:649: '!scrub_valid_q' stuck at 1, ...
            note: survivor 30 (all): rtl/lsu_miss_unit.sv:287: 'state_q[m] == MISS_SENT' stuck at 0, ...
    PASS  record       23 of 23 items passed
    figures: ... power_mw=48.04 period_ns=1.25 setup_slack_ns=0.054084 hold_slack_ns=0.01216 ...
    SIGNOFF PASS latina_lsu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Each release run ended with the same verdict and figures as its grade's ``make signoff``, with
nothing open (``SIGNOFF PASS latina_lsu: 29 passed; not applicable: frozen, antenna, rebuilt,
levels, faults``, and the same for ``latina_lsu_1ghz``).

Clone b, ``make signoff GRADE=1ghz``::

    PASS  slack        54 of 54 items passed
    PASS  record       23 of 23 items passed
    figures: ... power_mw=60.477 period_ns=1 setup_slack_ns=0.021001 hold_slack_ns=0.003961 ...
    SIGNOFF PASS latina_lsu_1ghz: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

``make delivery RUN=14`` and ``make delivery GRADE=1ghz RUN=14`` then built both hand-off folders in
the clones, beside the release runs, and ``check-delivery`` passed all 17 sections in each, with
each folder's abstract and pin order compared with the other clone's folder::

    PASS manifest: 27 files of the 800mhz grade, run 14, commit c00761afab769f98a543811130f57d9bbec0926e, ...
    PASS shared: latina_lsu.lef and latina_lsu_pins.txt byte for byte as in .../b/build/latina_lsu_1ghz/delivery
    check-delivery of the 800mhz grade: 17 passed, 0 failed
    check-delivery of the 1ghz grade: 17 passed, 0 failed

``make check-delivery-bad`` failed on every bad case as it should in both clones, among them the
model whose library names the other grade, the context file without its guard, the files named
for the other grade, and the manifest of the other grade.

The routed layouts are unchanged, so their pictures are those of runs 12 and 11, drawn again
from the release builds:

.. image:: img/r14_800_routed.png

.. image:: img/r14_1ghz_routed.png

Not done
--------

The RTL question that the bench found (a store that retires after a load's lookup) is open, and
so are the survivors listed above. The models' hold at SS and setup at FF were not compared, and
the TT models were only read. The seed 2 draw fails its main bar.
