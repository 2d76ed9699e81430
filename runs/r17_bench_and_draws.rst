Run 17: release 1.2 with the whole bench, further DRC draws and the model check at TT
=====================================================================================

Run 16 released commit ``034865a``, but the bench cases of ``fe5f986`` came after it, the seed 2
draw of mutants stayed under its bar, the bench's window for an eviction report failed under hard
stalls of ``l2_req_ready``, and no further DRC draw was made on the released layouts. This run
changes no RTL and no layout script. It mends the bench and the interface, adds the TT models to
the model check, judges further DRC windows, and releases both grades again from one commit,
``5165ac6``, whose RTL and layouts are those of run 16.

The layouts rebuilt
-------------------

The build folder was empty on a new machine, so ``make final eco views ...`` with
``PNR_THREADS=8`` rebuilt both grades from the committed files, once in the working checkout and
once in each release clone of ``5165ac6``. The two builds gave the same DEF, byte for byte
(SHA-256 ``d3c685fa...`` at 800 MHz and ``a40231c4...`` at 1 GHz). Run 16 recorded no DEF hash,
but its figures came back unchanged: design area 23,816 and 23,817 um2, 3,119 and 1,880 hold
buffers with the same split by cause, and the same model check figures at SS and FF. The layout
pictures of run 16 (``img/r16_800_routed.png``, ``img/r16_1ghz_routed.png``) therefore show these
layouts too.

Bench and interface
-------------------

The eviction row of the ordering-replay windows in the interface was wrong under stalls. The
RTL flags an eviction when the victim's tag write lands and reports it 3 cycles after the write
stage, while the set's miss request is offered 2 cycles after that stage at the earliest but
waits behind other requests for as long as the L2 holds ``l2_req_ready`` low. The old window (8
cycles before to 3 after the request) therefore failed on the correct RTL at 10% ready. The
interface now says that the report comes no later than the cycle after the set's request is
first offered, and earlier only while that request waits, with ``l2_req_valid`` never low in two
consecutive cycles in between, except while an invalidating snoop to a line of the set waits for
its response (that snoop's data must leave before a request for its line). The old writeback
clause admitted nothing, since a dirty victim's writeback ends before its tag write, and is gone.

The bench now follows each load report that no other cause explains until its set's request
comes, and fails when the channel is idle for two cycles first. Random seeds 2 and 5 hold
``l2_req_ready`` at 10% in half of their rounds, and the twelve runs judge 439 reports by this
rule, 12 of them ahead of their request. A private copy of the RTL that idles the channel for 3
cycles after each eviction fails 6 of the 12 runs under the new check and passes all of them
under the old one::

    ord_ at 508 names load age 18 addr 000013e88 mask 0c with no admitted cause: l2_req_ idle at 506 and 507 before a request of set 58

The seed 2 draw's survivor 6 holds back a store's upgrade while a miss 32 sets away holds the
same way. The interface left that request unbounded. It now states that only misses of the
store's own set hold it back in this way, and that in the plain case (the store the only one to
drain, a free miss-table entry, 100 quiet cycles before the retirement) the upgrade is offered in
the cycle after edge r+14 or earlier, for a store retired at edge r. The bound follows the
drain's lookup, the tag engine's read and write, the miss entry's lookup and the request
register, and a private probe measured 14 cycles with 0 to 3 misses pending in other sets. The
case ``upgrade_of_set_12_beside_3_misses`` fails on the mutant, whose request came about 86
cycles after the retirement::

    upgrade_of_set_12_beside_3_misses: no upgrade request for line 0000e40c within 60 cycles of the store's retirement

Both changes are in commit ``5165ac6``. The twelve runs took 7.7 s one after another at -O1,
against 7.3 s before.

Mutant draws
------------

Each draw was made on ``5165ac6`` with ``signoff run signoff/latina_lsu.toml --only mutants
--seed N -j 3``, in its own output folder, and the release draw in the release run below.

==============  ==========================  ==========================  ==================================
Draw            Run 16 (``034865a``)        Run 17 (``5165ac6``)        Survivors in run 17
==============  ==========================  ==========================  ==================================
release draw    93.3%, 100%                 93.3%, 100%                 21, 22
seed 2          76.7%, 90.0% (fails)        86.7%, 95.0%                1, 5, 12, 16; control 108
seed 3          93.3%, 100%                 93.3%, 100%                 13, 31
==============  ==========================  ==========================  ==================================

The seed 2 draw now passes its bars. Its survivors 6, 23, 25 and 92 are caught by the directed
run, as the cases of ``fe5f986`` and ``5165ac6`` were written for. Every survivor left has its
reason in ``tb/pending``: 1 changes an order that the interface leaves free, 5, 16, 31 and 108
change no behaviour that it defines, 12 and 13 need 2^20 and more events in one counter, and 21
and 22 are described in the row of run 15's draw.

DRC on further draws
--------------------

``signoff run CONFIG --only drc --seed N -j 4``, each in its own output folder, on the rebuilt
layouts. Every draw passed, with markers only in the rules that stock blocks break too::

    PASS  drc          3 of 3 items passed, 981 s
            note: the deck ran on 98 of the die's 486 windows; --seed draws others
            note: 123093 markers lie in 15 rules that stock blocks break too, and are not judged

``scripts/drc_windows.py`` counts the distinct windows over the draws of each grade, with the
command's own draw (seed 0) taken from the release runs below:

=========  =======================  ==============  ==========================
Grade      Draws (seeds)            Markers judged  Distinct windows judged
=========  =======================  ==============  ==========================
800 MHz    release (0), 2 to 7      0 in every one  227 of 486 (46.7%)
1 GHz      release (0), 2 to 6      0 in every one  219 of 486 (45.1%)
=========  =======================  ==============  ==========================

A few windows of each draw were not told apart by their centre (an empty clip), so each count
may be a few low. No marker was found, so the shared flow is unchanged. The draws overlap by 38 to
54 windows each, so the rest of the die has not been judged by the deck.

Model check at TT
-----------------

``make check-models`` now compares the TT models too: setup and the latest clock-to-output, hold
and the earliest clock-to-output, one-sided under the same 25 ps bound. No TT model is
optimistic. The worst TT pessimism is 13.4 ps at 800 MHz and 15.6 ps at 1 GHz (setup at
``rob_flush_age[2]`` and ``cfg_araddr[8]``); hold is more pessimistic at TT than at FF, up to
13.7 ps. ``make check-models-bad`` gains a TT model whose hold at ``rob_flush_age[2]`` was made
negative::

    FAIL func TT: hold at rob_flush_age[2]: the model is 424.385 ps more optimistic than flat timing (slack 200.986 against -223.399 ps)

To see why the bound holds at TT, the functional mode was timed flat once more with the model's
widened derates (0.94 and 1.06, and 0.89 and 1.11 on the macros), which splits each port's
pessimism into the derate margin and the rest that the model adds. The largest of each over the
sampled ports of a corner (a one-off session, not a make target):

=========  ======  ==================  =========  =========  =====================
Grade      Corner  Derate margin (ps)  Rest (ps)  Sum (ps)   Worst pessimism (ps)
=========  ======  ==================  =========  =========  =====================
800 MHz    SS      9.0                 10.6       19.6       19.6
800 MHz    TT      6.5                 8.8        15.3       13.3
800 MHz    FF      4.4                 5.1        9.5        8.2
1 GHz      SS      8.7                 14.1       22.8       22.8
1 GHz      TT      6.1                 9.6        15.7       15.6
1 GHz      FF      3.9                 7.5        11.4       10.6
=========  ======  ==================  =========  =========  =====================

The rest reaches 14.1 ps at SS (``cfg_araddr[8]``, 1 GHz), a little above the 13.8 ps from which
the bound was built; the sum stays under 25 ps. The test modes were not split this way.

Release runs
------------

Both grades were cloned at ``5165ac6`` beside the lock folder, built with ``make final eco views
check-floorplan check-clock check-vt-final scan-shift reset-x-check PNR_THREADS=8`` (the project's
own checks all passed), and run with ``signoff run CONFIG --release -j 6``, two at a time. No
``make signoff`` was run again: the layouts are run 16's, and each release run compared its
figures with the record of run 16 in ``runs/signoff.csv``, 23 of 23 within 2%::

    PASS  record       23 of 23 items passed, 0 s
    SIGNOFF PASS latina_lsu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS latina_lsu_1ghz: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

=====================================  ================  ================
Figure (sign-off command, run 17)      800 MHz           1 GHz
=====================================  ================  ================
setup, worst mode and corner           +23.6 ps          +45.7 ps
hold at FF                             +6.2 ps           +4.6 ps
port-register skew (limit 5%)          35.9 ps           37.9 ps
power at the power virus               48.5 mW           60.7 mW
IR drop VDD / VSS at the virus         0.81 / 0.57%      1.03 / 0.86%
line / branch coverage                 99.4 / 98.7%      99.4 / 98.7%
mutants, release draw (main, control)  93.3 / 100%       93.3 / 100%
=====================================  ================  ================

These are run 16's figures, as the same layouts with the bench's unchanged workload and
power-virus runs give. The release runs took 2 h 34 min and 2 h 23 min, beside each other and
beside the mutant and DRC draws, and the compilation of the gate-level and mutant benches took
most of that. The sustained workload's power and IR run (``make signoff-sustained``) gave 40.4
and 50.5 mW.

``make delivery RUN=17`` built each grade's hand-off folder from the release run and the
sustained run, with the manifest naming commit ``5165ac6`` and run 17. ``make
check-delivery`` passed 17 of 17 in each, and with the other grade's folder beside it::

    PASS shared: latina_lsu.lef and latina_lsu_pins.txt byte for byte as in .../rel17/b/build/latina_lsu_1ghz/delivery
    check-delivery of the 800mhz grade: 17 passed, 0 failed
    check-delivery of the 1ghz grade: 17 passed, 0 failed

``make check-delivery-bad`` failed on every bad case as it should in both clones.

Not done
--------

The 800 MHz grade's setup margin (+23.6 ps at ``st_age[1]``) was followed one step further in
the flow's database after the ECO round (+12.5 ps there). The input budget counts from the
reference register that the sign-off helper picks nearest the mean arrival, here a load-queue
register behind a clock gate whose late SS arrival is 410.7 ps, while the capture register in the
store queue's age matrix hangs on an ungated leaf at 346.3 ps with the early derate. From the
input buffer to that register the path holds 603 ps of buffers and logic, as ``st_age[1]`` fans
out to every entry's age compare. What made run 15's layout 62 ps better was not found, because
its layout was not rebuilt. The eviction rule is checked by set, so a flag on the wrong line
of a set with a real eviction passes, and its snoop exception is reached only when
``l2_wb_ready`` stays low for long, which no sign-off run does (seen in private runs at 5% and
10%). With ``l2_wb_ready`` at 5% and the old eviction check off, random seed 5 also failed the
bench's 1,000-cycle limit for a load miss's request three times in a private run; this was read
as a limit too short for such a stall and not followed further.
