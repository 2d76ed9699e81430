=============
Design review
=============

The plan of Latina-LSU was reviewed before any design work, against the requirements
alone, by working concrete cases through it: area and pin counts against the floorplan,
timing budgets across boundaries and corners, the clock and power plans, and the design's
own ordering hazards. Every finding below came with a failing case, and every fix is part
of the specification and the interface document. Bench tests are runs of the top-level
testbench with the named ``+test``.

Review of the plan
==================

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A younger load matched the store queue in A in the cycle an older store to the same
       bytes was taken, and completed with stale data, because the store's check only
       looked at completed loads. A snoop between the load's tag read and its completion
       missed it the same way.
     - high
     - A load is performed from stage A. Late stores, atomic results and snoops flag every
       younger performed load, and a snoop compares in the cycle its main-tag write lands.
     - ``+test=directed`` (older store 0 to 4 cycles after the load, a snoop in each
       stage), the pipeline protocol model
   * - R2
     - A load missed, a younger atomic then locked its line, and the reissued load replayed
       on the lock forever, while the atomic could not retire before it.
     - high
     - The lock never replays loads. Younger loads forward the atomic's value, older ones
       read the cache.
     - ``+test=directed`` (both accesses missing, under a watchdog), deadlock check in the
       protocol models
   * - R3
     - A retired atomic's drain got no free cycle under a load every cycle, a snoop to its
       line waited, and the hold-off timer flagged an atomic that could no longer be
       flushed. The L2 waited on the snoop forever.
     - high
     - The hold-off limit applies only to atomics that have not returned their result.
       After that a waiting snoop raises the atomic's drain above loads, and the snoop is
       answered within a stated bound.
     - ``+test=directed`` (load every cycle, retired atomic, snoop to its line, response
       bound checked)
   * - R4
     - An atomic add read its line from the cache while an older retired store to the same
       doubleword still waited in the queue, so memory ended up without the store.
     - high
     - An atomic reads through the store-queue match like a load, forwarding on full cover
       and waiting on a partial overlap.
     - ``+test=directed`` (store then atomic to one doubleword with a load every cycle,
       against the reference model)
   * - R5
     - Two snoops read one set, the first lost slots to fill beats, and the second wrote its
       stale row after it, making an invalidated line valid again. A drain could likewise
       write an old row into a line that was replaced between its read and write.
     - high
     - A pending-write register on each tag macro that every tag read checks, one open
       read-modify-write per set, and a drain pins its line from read to write, with the
       write within 4 cycles.
     - ``+test=snoops`` (two snoops to one set with fill beats between),
       ``+test=directed`` (victim and snoop during a drain), ``+test=power_virus``, the
       pipeline protocol model
   * - R6
     - The control-clock phase register was reset by ``rst_n``. A core reset then stopped
       ``ctrl_clk`` or ran it at the core rate, so AXI transfers were lost or taken twice.
     - high
     - The phase register has no reset and reloads from its pin every cycle, and
       ``ctrl_clk`` runs through a core reset.
     - ``+test=resets`` (``rst_n`` alone during AXI writes, both resets at minimum length
       from random starts, one ``ctrl_clk`` pulse per two ``clk`` cycles in reset)
   * - R7
     - Four younger atomics filled the lock table while the oldest waited for its line, and
       a full store queue or load queue kept out the older access that would free it.
     - high
     - The last lock entry is kept for the atomic at the retirement pointer. A full queue
       with no retired entry flags its youngest entry after FULL_TIMEOUT cycles.
     - ``+test=directed`` (five atomics, ``SQ_DEPTH`` + 1 stores, 41 loads, the oldest of
       each delayed, under a watchdog)
   * - R8
     - ``scan_en`` selected the root clock, so it was held in every mode and its tree to
       the scan flops and clock-gate test pins was timed nowhere.
     - medium
     - In ``func`` the clock multiplexer is held by ``test_mode`` alone, so ``scan_en`` is
       free and timed at the core clock.
     - sign-off timing in ``func``, with ``scan_en`` paths to scan-enable and clock-gate
       test pins timed (run 08: slack passed in every mode and corner)
   * - R9
     - A macro clock lead of 40 ps set at SS shrank to about 22 ps at FF, leaving about
       -13 ps of hold on macro inputs and about 8,000 hold buffers.
     - medium-high
     - The lead is specified at FF, at least 45 ps there (about 80 ps at SS), and setup
       into the macros keeps about 1 ns.
     - FF hold report on macro inputs after the clock tree, with the hold-buffer count
       (``make check-clock``; run 08: lead 57.8 ps or more at FF, worst macro-input hold
       +82.4 ps, no hold buffer on any of the 1,632 macro inputs, 2,846 hold buffers
       elsewhere)
   * - R10
     - The outline assumed 10,000 um2 of cells where about 7,000 is likely, utilization was
       defined on a different netlist than the one checked, and the band with a tag macro
       at its end did not fit the width.
     - medium
     - Utilization is counted on the placed design after scan insertion, before the clock
       tree. Both tags move to the north strip, and the die follows from the first
       synthesis.
     - first synthesis area against the estimate, placed-design floorplan check in CI
       (run 08: 53.8% on the placed design, outline fixed at RTL freeze)
   * - R11
     - The duplicate tag was turned to fit a 42 um north strip, which put its pins at
       0.048 um pitch on a horizontal edge, out of reach of the router.
     - medium
     - Every macro is upright (R0 or MY), and the north strip is at least 51 um high.
     - placed-design floorplan check in CI (rejects turned macros, seen to fail on
       ``tests/cases/floorplan_turned_macro.def``), detailed route with no violation (runs 06
       to 08)
   * - R12
     - Macro power was counted twice, since the Liberty views already give 2.15 mW of
       clock-pin power, which gave 49.5 mW of macros against 28 mW stated.
     - medium
     - Sign-off adds 0.85 mW to each data macro and nothing to the tag macros.
     - power report in the power-virus sign-off run (run 08: each data macro 2.45 to 2.49
       mW in Liberty plus the 0.85 mW that sign-off adds, so 3.30 to 3.34 mW; each tag macro
       2.34 to 2.36 mW; 31.3 mW of macros in 47.9 mW)

Two points were raised without a failing case and settled in the specification. A core
reset while the L2 still owes fills or is owed snoop responses cannot happen, because the
L2 shares ``rst_n`` and both sides abandon their transfers (``+test=resets``). An atomic
that snoops take away again and again makes progress because the fill hold gives it one
use of its line, and its result is returned at once when it is the oldest access
(``+test=atomics``).

Second review of the plan
=========================

A second review of the plan worked six more cases through it. All six are fixed in the
interface document and the specification.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 32 22

   * - #
     - Failing case
     - Severity
     - Fix in the specification
     - Covered by
   * - 1
     - A load whose line was evicted was never flagged by a later invalidating snoop,
       because the snoop missed in the tags and compared nothing.
     - high
     - Every invalidating snoop compares the load queue by line, hit or miss, and a victim
       eviction flags the performed, unretired loads of the victim line.
     - ``+test=directed``, ``+test=snoops``
   * - 2
     - An older store taken late did not flag a younger atomic that had already executed
       on the same doubleword.
     - high
     - Each store taken and each atomic result compares the lock table and flags a younger
       executed atomic on the same doubleword on ``ord_``. A flagged atomic returns no
       result.
     - ``+test=directed``, ``+test=atomics``
   * - 3
     - An atomic returned its result and retired while an older store still waited for its
       miss. The atomic could not drain before that store, the L2 held the store's fill
       behind a snoop to the atomic's line, and the lock held that snoop off without limit.
     - high
     - An atomic returns its result only at the retirement pointer with no older store in
       the store queue. Before that the hold-off limit can flag it, and the flush frees the
       lock.
     - ``+test=directed``, ``+test=atomics``
   * - 4
     - Loads replaying on a partial overlap took every array slot, so the retired store
       that they waited for never drained.
     - medium
     - After a partial-overlap replay, retired stores drain ahead of loads until none is
       left in the store queue.
     - ``+test=directed``, ``+test=power_virus``
   * - 5
     - The core retired a load before the ordering replay for a late older store reached
       it.
     - high
     - ``ord_`` names the flagged load or an older access at most 3 cycles after the store
       is taken, and the core keeps the retirement pointer from passing a store for 4
       cycles after taking it. A report of an age that the core has just retired makes it
       flush from its oldest unretired age. The testbench's core model obeys this and
       asserts the 3-cycle bound.
     - ``+test=directed``, ``+test=random``
   * - 6
     - A contended line was snooped away right after its fill, before the access that
       asked for it could use it, again and again.
     - medium
     - Snoops to a just-filled line are held off until the requesting access has used it
       once, or FILL_HOLD cycles (16 at reset) have passed.
     - ``+test=directed``, ``+test=snoops``

Protocol model findings
=======================

The message and pipeline models (see the Protocol models document) found five more
failing cases while they were written. Each is fixed in the interface document and the
specification, and the models pass with the fixes in place, so every ``make model`` run
checks them again. The mutant self-test of ``make model`` removes other rules (no snoop
during a fill, and the late-store check), so it does not cover these five. Bench cases are
named as ``+test=RUN`` with the case inside that run.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - P1
     - The hold-off limit flushed an atomic whose lock held a snoop, and the core issued the
       atomic again at once, which locked the line before the snoop was served, so the
       flush repeated without end.
     - high
     - A snoop that waits for a line blocks a new lock of it, unless the line's fill is
       held for that atomic.
     - ``+test=atomics``, case ``atomic_holdoff_relock``, the message model (its mutant 4
       removes the fix and fails the progress bound)
   * - P2
     - A load missed in S while an atomic to the same line waited, so the fill hold went to
       the load, and a snoop took the line before the atomic ran, again and again.
     - high
     - A load miss to a line that the store queue waits to own asks for ownership, the
       fill hold goes to the oldest waiting store or atomic, and victim choice skips a held
       line.
     - ``+test=atomics``, case ``atomic_contended`` (invalidating snoops every few cycles,
       atomic result under a watchdog), the message model
   * - P3
     - With a load every cycle, a retired store held the fill for its line but never got a
       free cycle to drain, so the atomic behind it never returned its result.
     - high
     - The drain goes ahead of loads while a fill is held for a retired store and while the
       atomic at the retirement pointer waits for older stores.
     - ``+test=atomics``, case ``atomic_behind_store``, the pipeline model
   * - P4
     - With a load every cycle, the store queue filled with retired stores that never got a
       free cycle, and the next store could not enter. The full-queue escape does not fire,
       because the queue holds retired entries.
     - high
     - The drain goes ahead of loads while the store queue is full and holds a retired
       store.
     - ``+test=directed``, case ``sq_full_stream``, the pipeline model
   * - P5
     - With a load every cycle, a fill was held for a younger atomic, but the pick chose the
       older ready atomic, which may only run in a free cycle, so neither ran and the hold
       never ended.
     - high
     - The atomic at the retirement pointer and one with a held fill go ahead of loads and
       of every other ready atomic.
     - ``+test=atomics``, case ``atomic_held_fill`` (younger atomic's fill first), the
       pipeline model

Writing the models also forced these rules, which the interface document carries:

* The L2 takes our transfers on ``l2_req_``, ``l2_wb_`` and ``snp_resp_`` in handshake
  order, sends no snoop for a line during its fill, and takes and serves our requests while
  it waits on a snoop. The testbench's L2 model follows these rules.
* ``l2_fill_ready`` is low while a tag read-modify-write of the fill's set is open.
* The drain write goes ahead of snoop and victim reads.
* HOLDOFF_LIMIT must be longer than the time that the atomic at the retirement pointer
  needs to return its result when nothing outside the block holds it back.


Review of the snoop change
==========================

After RTL freeze the snoop unit took back-to-back snoops at one every three cycles: a snoop
that had waited in the compare stage read its set again while the snoop behind it was due
its own read, so every snoop after it reached the compare stage without a current row. The
power virus, which offers a snoop every cycle, then exercised a third of the snoop traffic
that the plan asks for. The change (the specification, section Snoops and ordering) moves
a snoop into the compare stage only behind its own read, keeps its lookup result there and
reads again only after a tag write to its set. It was reviewed before its RTL, against the
requirements and the specification alone, with these results.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - An invalidating snoop kept "miss" for a line whose install was delayed behind
       another set's read-modify-write. If the set hold-off ended before the install's
       write grant, the snoop decided from the kept result in the grant cycle, answered
       hit 0, and the line became valid in E at the next edge.
     - high
     - The set hold-off runs from the engine's read grant through the cycle of its write
       grant, and a write grant in the cycle the kept result is refreshed leaves it stale.
       The specification now gives both windows in cycles.
     - the pipeline protocol model (a kept result never older than the last write of its
       set), ``+test=snoops`` case ``snoop_stream_state_changes``, the random runs
   * - S2
     - A snoop that changes the state marked its own result stale with its own tag write
       and read again during the engine's operation, taking a cycle from the snoop behind
       it.
     - low
     - Only a snoop still in its lookup phase reads again.
     - ``+test=snoops`` case ``snoop_stream_state_changes`` (the snoop behind each state
       change is answered within 3 cycles)
   * - S3
     - A stale snoop read its set in every cycle until the new row came, three reads in
       place of one, and could compare a row read for the snoop behind it.
     - low
     - One read per stale event, and each row is marked with the snoop it was read for.
     - the pipeline protocol model, ``+test=snoops``
   * - S4
     - The specification placed the load-queue compare of an invalidating miss in the
       cycle after the lookup, the change in the cycle after the decision. With a kept
       result these differ, and a load performed in between would be flagged against the
       documents.
     - low
     - The specification and the interface document say "in the cycle after the snoop's
       decision".
     - ``+test=directed`` (R1 cases), ``+test=snoops``

The cases that came out sound are tests of ``+test=snoops``: back-to-back misses to every
set (``snoop_stream_misses``), share snoops to lines in S (``snoop_stream_shared_hits``),
snoops to one set (``snoop_stream_one_set``), and invalidates and shares of S, E and M lines
each followed by a second snoop to the same line (``snoop_stream_state_changes``). The run
prints ``FIGURE snoop_rate`` and fails below one snoop a cycle. Tag writes in each cycle
around a read, a snoop held by a lock or a fill hold with snoops behind it and a full
response buffer are covered by the pipeline protocol model and the random runs (which drop
``snp_resp_ready`` at random), and a core reset in mid-stream by ``+test=resets``, not by
directed cases.


Review of the 1 GHz speed grade
===============================

The 1 GHz grade was reviewed like the plan, before its implementation, by working failing
cases through its targets, its budgets and release 1.0's measured figures.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - G1
     - The testbench and reference model stay locked while the grade is built, so that no
       test is eased to reach a speed. An RTL change for the grade, such as a faster adder
       or new flag logic, draws part of the mutant set anew. The snoop change of run 08 first
       dropped the catch from 28 to 24 of 30, and only new bench cases brought it back.
       Under the lock no case can be added, so the mutant check could fail in both grades
       with no fix allowed.
     - high
     - The grade is reached first without RTL change, through synthesis at its clock (with
       the adder architecture that synthesis picks), Vt, sizing, placement and the clock
       tree. An RTL change is the last resort. A mutant that survives in changed RTL is a
       listed miss with the case that would catch it written beside it, and the bench gains
       that case only when the lock is next changed.
     - mutant check of the 1 GHz and the 800 MHz configurations on the release commit, with
       every survivor in changed RTL listed in ``tb/pending`` and its catching case beside
       the row
   * - G2
     - Every register on a port path must be clocked within 5% of the period of its clock's
       mean arrival, which is 50 ps at 1 GHz. Release 1.0 ends at 45.0 ps after a first tree
       at 66.4 ps, and its ECO round aims at 55 ps, a figure chosen for the 62.5 ps bound of
       800 MHz. Useful skew that delays a capture clock further than the bound allows fails
       the same check.
     - medium
     - The clock tree and the ECO round aim at about 40 ps at 1 GHz, derived from the
       period, and useful skew is used only within the bound.
     - clocks check of the grade's sign-off run, and the project's own skew report after
       the clock tree and after the ECO round
   * - G3
     - ``scan_en`` is timed in ``func`` at the core clock. With its 500 ps budget at 1 GHz
       and about 400 ps of mean clock latency, release 1.0's tree would miss by about 16 ps
       in the block's timing model and by about 40 ps at sign-off. Of the 10,800 input
       endpoints with less than 250 ps of slack at 1.25 ns, 9,988 are its pins.
       ``l2_fill_valid`` would miss by about 21 ps at sign-off.
     - medium
     - The ``scan_en`` tree gets an insertion target of about 420 ps at SS, checked after
       placement, and every port class is worked again at 1 GHz from the port budgets, each
       with its fix named.
     - placed timing of the grade at SS by port class, the ``scan_en`` insertion check on
       the placed design, and the slack check of the grade's sign-off run
   * - G4
     - The outline is fixed. Release 1.0 places at 53.8% of a 43,401 um2 core and the
       floorplan check holds 54% within one point, so the grade could add only about
       520 um2 (5.8%) of cells before that check fails. Synthesis at 1.0 ns, larger drivers
       and hold buffers can add more than that.
     - medium
     - The grade's area budget is at most 10% more standard-cell area than release 1.0
       (placed utilization at most about 56%), first measured at the first synthesis at
       1.0 ns. The outline governs, and the grade's floorplan check reports against this
       budget in place of 54%.
     - the grade's floorplan check on its placed design against the area budget, and the
       area of the first synthesis at 1.0 ns against release 1.0

The port budgets as fractions of the period, the control clock and its AXI4-Lite budget, the
scaling of the macro power, an IR drop at about 60 mW of virus power, the reset maximum
delay, shift and capture at the new clock and the macro clock lead at FF came out sound.

Review of release 1.2
=====================

Release 1.2 adds timing models for every mode, names the views by grade and strengthens the
testbench. Its plan was reviewed from the released documents, run records, constraints,
bench description and delivery scripts, by working failing cases through them.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - H1
     - The SS models of release 1.1 are optimistic at the worst west ports. At
       ``rob_flush_age[2]`` the 800 MHz model leaves 570 ps where sign-off left 554 ps, and
       at ``rob_flush_age[1]`` the 1 GHz model leaves 450.3 ps where sign-off left 421.0 ps.
       A chip that spends the model's margin breaks the signed-off budget. A two-sided
       accuracy bar of a few picoseconds would fail at once, and hold binds at FF, not SS.
     - high
     - The cause is found in how the models are written and removed there. The accuracy
       check is one-sided: the model is never more optimistic than flat timing (setup at SS,
       hold at FF, clock-to-output at both), and its pessimism stays within a stated bound.
     - the model check (``make check-models``) of every mode group and corner in both
       grades (TT added in run 17), and its bad cases (``make check-models-bad``)
   * - H2
     - ``scan_en`` is held at 1 by case analysis in shift. A shift model with ``scan_en``
       arcs would tell the chip that it may change between shift edges, while ``scan_en``
       selects the root clock through gates that are not glitch-free, so a fall while
       ``scan_clk`` is high cuts a pulse across the whole tree.
     - high
     - ``scan_en`` and ``test_mode`` stay constant in each test-mode model as signed off.
       Their switching rule is a case value per mode in the context constraints and a rule
       in the integration notes. ``scan_en`` keeps its timed arcs in the ``func`` model.
     - the arc read-back of ``make check-models`` (no arc on ``test_mode`` or ``scan_en`` in
       the test-mode models, every timed port of ``shift`` on ``scan_clk``, ``scan_en`` on
       ``clk`` in ``func``), and the context files read by the timer in ``make
       check-delivery``
   * - H3
     - The sign-off bench allows twelve runs, 40 s in all and no reach inside ``dut``. A
       parity injection by hierarchical reference or a new run turns the design and bench
       checks red. The tag walk rewrites every set, so random contents at power-up cause no
       parity error, and ``ord_`` carries only a valid and an age, so a replay's cause is
       not seen at the ports.
     - high
     - A tag parity error is injected by a fault option of the macro simulation model,
       chosen by a plusarg on an existing run. The macros start from random contents in
       more runs than the reset run. Each ordering replay is checked against the events
       that the interface admits as its causes, within their windows. The 40 s are measured
       after the new cases.
     - ``signoff run --only design,bench`` and the mutant check on the release commit
       (run 17)
   * - H4
     - The surviving mutant on ``l2_fill_ready`` during an open tag update changes a
       behaviour that the interface document does not time. A case for it would check what
       the specification does not state, and further draws will show more such survivors.
     - medium
     - The interface document specifies each survivor's behaviour first, or states that the
       order there is free. A survivor that changes only what is properly left free is
       listed with that reason and gets no case.
     - the mutant check on the release draw and on two further draws (seeds 2 and 3), each
       recorded with its survivors and their cases or reasons (runs 16 and 17)
   * - H5
     - The delivery check does not know the grade, and a Liberty model carries no period
       (the 1 GHz model's minimum period of 959 ps fits an 800 MHz clock), so a check by
       period cannot fail. At chip level the cell is ``latina_lsu`` in both grades. One
       context file per grade read with the shift model would match no ``cfg_`` or reset
       arc, and each warning counts as a failure.
     - medium
     - One context file per grade and mode group, each stopping the timer unless its
       grade's library is loaded. The delivery check takes the grade from its own
       configuration and refuses a view of the other grade by library name, file name and
       manifest.
     - ``make check-delivery`` and ``make check-delivery-bad`` on both grades' folders,
       with a bad case of each kind

The review also found that a DRC marker on a new draw must be fixed in the shared flow with
both grades rebuilt, so that the grid and the abstract stay identical, and that the chip
must not add the block's reset bound to the model's reset arc, so the bound is stated once.
