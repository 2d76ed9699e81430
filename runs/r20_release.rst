Run 20, release 1.3: a bench that compiles in minutes, and the release runs of run 19's layouts
===============================================================================================

The testbench took about 70 minutes to compile, once for each of the bench, coverage, mutant and
gate-level builds, so the project's CI ran past its time limit. Each case now runs as a process
of its own and the bench compiles in about 80 s. Release 1.3 is commit ``23a0910``, whose RTL,
flow and layouts are those of run 19 (commit ``1ca40fc``). The release run of each grade gave
``SIGNOFF PASS`` with the same figures as run 19.

Bench build
-----------

The simulator inlines every task into the process that calls it. The bench's main process, which
calls every case of every test, became one C++ coroutine of 166,000 lines, and its file alone took
from 00:19 to 01:13 to compile at ``-O1`` in run 19's ``make signoff``. Marking the case tasks
as not inlined is refused by the simulator, because they use the bench's module variables.

Each call in the test lists and the test dispatch is now a ``fork ... join`` of its own (commit
``ccc64c9``), which the simulator compiles as a separate function. The largest is now 6,400 lines,
and the build takes 80 s on four jobs. Built from the same flags as the sign-off command, the
twelve runs print the same logs line for line as run 19's sign-off runs at 1.25 and 1.0 ns, apart
from the period probe's count at 1.0 ns, which the private build stated for 1.25 ns.

=========================================  =======================  ===================
``make ci``                                ``ae688f4`` (CI)          ``23a0910`` (clone)
=========================================  =======================  ===================
bench check, with its compilation          not finished              385 s
coverage and mutant checks                 stopped at the 60-minute  396 s and 878 s
                                           limit of a compilation
whole run                                  over 10,800 s (stopped)   884 s
=========================================  =======================  ===================

The clone ran on this machine's 15 cores. Between the two, the function checks got a lane of
their own beside the two grades' layout lanes (commit ``23a0910``); in one lane with the 800 MHz
layout steps, ``make ci`` of ``ccc64c9`` took 1,291 s.

Release runs
------------

Both run 19 clones were brought to ``23a0910`` and ``make signoff SIGNOFF_FLAGS="--release -j 6"
PNR_THREADS=8`` was run in each, side by side. No layout stage was redone, because no layout
input changed since run 19. The own checks passed (floorplan, Vt mix, scan enable insertion,
macro clock, scan shift 16 of 16, reset 31 of 31 known), and the record check compared the
figures with run 19's in ``runs/signoff.csv``::

    PASS  record       23 of 23 items passed, 0 s
    SIGNOFF PASS latina_lsu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    PASS  record       23 of 23 items passed, 0 s
    SIGNOFF PASS latina_lsu_1ghz: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Every figure of the two reports equals run 19's but the simulation time, so the targets table
keeps run 19's figures. The command took 5,147 s and 5,762 s, against about four hours in run 19,
and the timing constraint checks (about 50 minutes on one thread each) are now its longest part.

.. image:: img/r19_800_routed.png

.. image:: img/r19_1ghz_routed.png

The layouts are run 19's (800 MHz above, 1 GHz below).

The sustained workload's runs after the command gave the figures that run 19 did not record:

=============  =================  ===================  ===================
Grade          Workload           Power (mW)           IR drop VDD / VSS
=============  =================  ===================  ===================
800 MHz        power virus        48.8                 0.92 / 0.67%
800 MHz        sustained          40.6                 0.75 / 0.49%
1 GHz          power virus        61.5                 1.02 / 0.84%
1 GHz          sustained          50.7                 0.94 / 0.61%
=============  =================  ===================  ===================

Mutant and DRC draws
--------------------

The mutant draws with seeds 2 and 3 ran on a third clone of ``23a0910`` (``signoff run CONFIG
--only mutants --seed N -j 2``). They give the numbers and survivors of run 18's RTL, whose
reasons are in ``tb/pending``:

=======  ==============  ===================================
Draw     Main, control   Survivors
=======  ==============  ===================================
release  93.3%, 100%     21, 22
seed 2   86.7%, 95.0%    1, 5, 12, 16; control 108
seed 3   93.3%, 100%     13, 31
=======  ==============  ===================================

DRC ran on two further draws of each grade's layout (``--only drc --seed N -j 2``, seeds 2 and 3).
Every draw found no violation, with 128,720 to 130,255 markers in the rules that stock blocks
break too, and ``scripts/drc_windows.py`` counts the distinct windows over the release draw and
the two seeds:

=========  ====================  ==========================
Grade      Draws (seeds)         Distinct windows judged
=========  ====================  ==========================
800 MHz    release (0), 2, 3     186 of 486 (38.3%)
1 GHz      release (0), 2, 3     187 of 486 (38.5%)
=========  ====================  ==========================

Hand-off
--------

``make delivery RUN=20`` built each grade's folder from the release run and the sustained run,
and the manifests name commit ``23a0910`` and run 20 with no local change. ``make
check-delivery`` passed 17 of 17 in each, also with the other grade's folder given::

    PASS shared: latina_lsu.lef and latina_lsu_pins.txt byte for byte as in .../r19/b/build/latina_lsu_1ghz/delivery
    check-delivery of the 800mhz grade: 17 passed, 0 failed
    check-delivery of the 1ghz grade: 17 passed, 0 failed

``make check-delivery-bad`` failed on every bad case as it should in both clones. ``make
check-models`` was not run again: the views come from the same layouts as run 19's, where it
passed.
