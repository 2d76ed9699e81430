Run 12: release 1.1, both grades from clean checkouts of one commit
===================================================================

Release 1.1 is commit ``f31f7bb``. It holds the flow of run 11 with the ECO round's 5 ps hold aim,
and the records of runs 10 and 11. Four clean clones of it were made, each with ``../shared``
beside it for the lock comparison:

=====  ==================================================================  ==============  ==============
Clone  Command                                                             Verdict         Wall time
=====  ==================================================================  ==============  ==============
a      ``make signoff PNR_THREADS=8 SIGNOFF_FLAGS="-j 4"``                 SIGNOFF PASS    104 min
b      ``make signoff GRADE=1ghz PNR_THREADS=8 SIGNOFF_FLAGS="-j 4"``      SIGNOFF PASS    85 min
c      ``make eco views``, then ``signoff run signoff/latina_lsu.toml      SIGNOFF PASS    82 min
       --release -j 4``
d      ``make eco views GRADE=1ghz``, then ``signoff run                   SIGNOFF PASS    83 min
       signoff/latina_lsu_1ghz.toml --release -j 4``
=====  ==================================================================  ==============  ==============

Clone a's time includes the layout build and the sustained workload's run, and clone b's is its
sign-off run alone. The first attempt ran all four side by side, and the machine ran out of memory: the kernel ended
the sign-off command of clone d 16 minutes in and that of clone b about an hour in (``Out of
memory: Killed process``), while a and c went on to pass. Clone b's ``make signoff`` then reported only its sustained-workload run
and failed on the missing IR files of the killed run. Both were run again, two at a time, on the
layouts they had already built. The wall times above are of the runs that finished.

The 800 MHz grade
-----------------

Clone a, ``make signoff``::

    PASS  slack        54 of 54 items passed
    PASS  ir           2 of 2 items passed
            drop/VDD 0.80329 % (at most 2.4), 5.62 mV at macro_clock_leaf_fakeram_256x128_1 (148.5, 123.39)
            drop/VSS 0.649 % (at most 2.4), 4.54 mV at macro_clock_trunk_fakeram7_64x256 (153.576, 172.26)
    PASS  clocks       21 of 21 items passed
    PASS  mutants      2 of 2 items passed
    PASS  goals        4 of 4 items passed
    PASS  record       23 of 23 items passed
    figures: ... power_mw=48.04 period_ns=1.25 setup_slack_ns=0.054084 hold_slack_ns=0.01216 ...
    SIGNOFF PASS latina_lsu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Clone c, ``--release``, ended with the same verdict and the same figures. Both clones built the
same layout as the working tree's, which the slack figures were recorded on: the DEF and netlist
after the ECO round have the SHA-256 ``351bd174...`` and ``4f9ef183...`` in all three.

==========================  ==============================  ==============================
Figure                      Run 11 (before the hold aim)    Run 12 (released)
==========================  ==============================  ==============================
setup, worst                +54.1 ps                        +54.1 ps
hold SS / TT / FF, worst    +10.9 / +8.4 / +1.2 ps (shift)  +30.6 / +19.1 / +12.2 ps
port skew, clk              43.8 ps (limit 62.5)            43.8 ps
hold buffers                2,696                           2,963
cells after the ECO round   63,348                          63,615
SLVT share                  4.77%                           4.75%
power, virus / sustained    48.0 / 40.9 mW                  48.0 / 40.9 mW
IR VDD / VSS at the virus   0.80 / 0.65%                    0.80 / 0.65%
==========================  ==============================  ==============================

Hold is now the same in every mode: the ECO round's repair in ``shift`` took the input-port
paths that were worst there to +12.2 ps at FF, and hold at FF is set by ``func`` and
``capture``. The sustained workload drew 40.94 mW with worst drops of 5.34 mV (0.76%) on VDD
and 3.52 mV (0.50%) on VSS.

The hand-off folder was built in clone a with ``make delivery RUN=12``. ``make check-delivery``
gave 12 passed, 0 failed, among them::

    PASS manifest: 18 files of run 12, commit f31f7bb979be5c0e14b09317549e8602144f6b95
    PASS scan: 16 chains of 619 to 620 flops and 8 lockup latches, read by the database, in the netlist's SI order and of the chain record's lengths
    check-delivery: 12 passed, 0 failed

and ``make check-delivery-bad`` failed on each of its bad inputs as it should.

.. image:: img/r12_800_routed.png
   :width: 600

The 1 GHz grade
---------------

Clone b, ``make signoff GRADE=1ghz`` (the sign-off run of the rerun)::

    PASS  slack        54 of 54 items passed
    PASS  ir           2 of 2 items passed
            drop/VDD 1.0163 % (at most 2.4), 7.11 mV at macro_clock_leaf_fakeram_256x128_1 (148.5, 123.39)
            drop/VSS 0.86586 % (at most 2.4), 6.06 mV at macro_clock_trunk_fakeram7_64x256 (153.576, 172.26)
    PASS  mutants      2 of 2 items passed
    PASS  goals        5 of 5 items passed
    PASS  record       23 of 23 items passed
            hold_slack_ns 0.003961, recorded as 0.003961 (within 0.02)
            power_mw 60.477, recorded as 60.477 (within 1.21)
            setup_slack_ns 0.021001, recorded as 0.021001 (within 0.02)
    SIGNOFF PASS latina_lsu_1ghz: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The project's own checks passed in the same run: the floorplan check against the grade's budget,
the scan enable check, the Vt mix, the macro clock lead and macro input hold, the scan shift
(16 of 16 chains) and the four-state reset check (31 outputs known). Clone d's ``--release`` run
ended with the same verdict and figures. Clones b and d built the layout of run 11: the DEF and
netlist after the ECO round have the SHA-256 ``cc29c19e...`` and ``60dd1583...``, as in the
working tree, where the ECO round's new hold aim found nothing to repair (hold at or above 5 ps
in every mode in the flow's own timing). Every figure equals run 11's, so the before-and-after
table of run 11 stands for the released grade.

The hand-off folder was built in clone b with ``make delivery GRADE=1ghz RUN=12``:

``make check-delivery`` gave 12 passed, 0 failed, among them::

    PASS manifest: 18 files of run 12, commit f31f7bb979be5c0e14b09317549e8602144f6b95
    PASS scan: 16 chains of 619 to 620 flops and 7 lockup latches, read by the database, in the netlist's SI order and of the chain record's lengths
    check-delivery: 12 passed, 0 failed

and ``make check-delivery-bad GRADE=1ghz`` failed on each of its bad inputs as it should. The
sustained workload drew 50.43 mW with worst drops of 6.58 mV (0.94%) on VDD and 4.30 mV (0.61%)
on VSS, as in run 11. Both grades' folders hold the same pin order and abstract, and the scan
chain files differ, since the chains of the two netlists hold different flops.

Not run
-------

The DRC deck judged one draw of 98 of the die's 486 windows in each run. The hold breakdown by
cause was not redrawn. The bench, mutants and coverage run on the same RTL in both grades, and
the mutant draw is the one of release 1.0's RTL.
