Run 22, release 1.4: the release runs of run 21's layouts, with further mutant and DRC draws and the hand-off
=============================================================================================================

Release 1.4 is commit ``8487c7a``, whose RTL, flow and layouts are those of run 21 (commit
``f4c3bdc``): an atomic or a retired store whose just-filled line is held for it now gets the
array slot at its first try. The later commits add run 21's records, a note in the bench's pending
list and the README; they change no RTL, bench or layout script. The release run of each grade gave ``SIGNOFF PASS``, and the
hand-off folders of both grades were built and read back.

Release runs
------------

Both run 19 clones were brought to ``8487c7a`` and ``make signoff SIGNOFF_FLAGS="--release -j 6"
PNR_THREADS=8`` was run in each, side by side, from 13:32 UTC. No layout stage was redone,
because no layout input changed since run 21. The own checks passed (floorplan, Vt mix, scan
enable insertion, macro clock, scan shift 16 of 16, reset 31 of 31 known), and the record check
compared the figures with run 21's in ``runs/signoff.csv``::

    PASS  record       23 of 23 items passed, 0 s
    SIGNOFF PASS latina_lsu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    PASS  record       23 of 23 items passed, 0 s
    SIGNOFF PASS latina_lsu_1ghz: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Every figure of the two reports equals run 21's but the simulation time, so the targets table
keeps run 21's figures. The sustained workload's runs after the command gave run 21's figures
again:

=============  =================  ===================  ===================
Grade          Workload           Power (mW)           IR drop VDD / VSS
=============  =================  ===================  ===================
800 MHz        power virus        48.9                 0.83 / 0.60%
800 MHz        sustained          40.7                 0.77 / 0.49%
1 GHz          power virus        61.0                 1.00 / 0.71%
1 GHz          sustained          50.6                 0.94 / 0.61%
=============  =================  ===================  ===================

.. image:: img/r21_800_routed.png

.. image:: img/r21_1ghz_routed.png

The layouts are run 21's (800 MHz above, 1 GHz below).

Mutant and DRC draws
--------------------

The mutant draws with seeds 2 and 3 ran on a third clone of ``8487c7a`` (``signoff run CONFIG
--only mutants --seed N -j 2``). They give the numbers and survivors that runs 19 and 20 gave on
the RTL before the mend, whose reasons are in ``tb/pending``. Seed 3's survivor 31 now sits on
the I stage's enable, which loads the same registers as before:

=======  ==============  ===================================
Draw     Main, control   Survivors
=======  ==============  ===================================
release  93.3%, 100%     21, 22
seed 2   86.7%, 95.0%    1, 5, 12, 16; control 108
seed 3   93.3%, 100%     13, 31
=======  ==============  ===================================

DRC ran on two further draws of each grade's layout (``--only drc --seed N -j 2``, seeds 2 and 3).
Every draw found no violation, with 124,320 to 129,270 markers in the rules that stock blocks
break too, and ``scripts/drc_windows.py`` counts the distinct windows over the release draw and
the two seeds:

=========  ====================  ==========================
Grade      Draws (seeds)         Distinct windows judged
=========  ====================  ==========================
800 MHz    release (0), 2, 3     187 of 486 (38.5%)
1 GHz      release (0), 2, 3     185 of 486 (38.1%)
=========  ====================  ==========================

Hand-off
--------

``make delivery RUN=22`` built each grade's folder from the release run and the sustained run,
and the manifests name commit ``8487c7a`` and run 22. ``make check-delivery`` passed 17 of 17 in
each, also with the other grade's folder given::

    PASS shared: latina_lsu.lef and latina_lsu_pins.txt byte for byte as in .../r19/b/build/latina_lsu_1ghz/delivery
    check-delivery of the 800mhz grade: 17 passed, 0 failed
    check-delivery of the 1ghz grade: 17 passed, 0 failed

``make check-delivery-bad`` failed on every bad case as it should in both clones. ``make
check-models`` passed on both grades' views with the bound at 25 ps: worst optimism -0.3 ps at
800 MHz and -0.2 ps at 1 GHz (``ctrl_rst_n``, setup at TT in ``func``), worst pessimism 22.2 ps
(``rob_flush_age[0]``) and 15.9 ps (``rob_flush_age[6]``), both setup at SS in ``func``.

Not run
-------

``make ci`` was last run in a clean clone of ``eadded1`` (run 21); the later commits change only
records, the README, the integration notes and the pending list.
