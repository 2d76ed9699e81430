Run 08: one snoop a cycle, hold repair at its cause, and sign-off again
=======================================================================

Commit ``ee1d32c`` was built from a clean clone with ``make signoff SIGNOFF_FLAGS="--record -j 4"``:
the layout to GDS with its ECO round, the hand-off views, the project's own checks, the sign-off
command, the sustained-workload power run and the IR maps. The layout is the same, to the byte
of its DEF and netlist, as the one that the working tree built before it, on which the extra DRC
draws below ran.

.. image:: img/r08_routed.png
   :width: 600

The routed layout after the ECO round (``make eco-image-small``).


Why the RTL changed after freeze
--------------------------------

The interface document of run 07 said that back-to-back snoops were taken at one every three
cycles, because a snoop that waited in the compare stage read its set again while the snoop
behind it was due its own read. The power virus offers a snoop every cycle, so the virus that
sign-off measured drove a third of the stated snoop traffic. The snoop unit now moves a snoop
into the compare stage only behind its own duplicate-tag read and keeps its lookup result there.
The change was specified and reviewed before its RTL (the design review, section Review of the
snoop change, cases S1 to S4), and the pipeline protocol model took it and passes ``make model``
in both of its runs.

The snoops run of the bench measures the rate over streams of snoops that miss or change
nothing. On the RTL at freeze, with the same bench:

===================================  =============  ============
Figure                               RTL at freeze  Run 08
===================================  =============  ============
``snoop_rate``, misses               0.337          1.000
``snoop_rate``, shared hits          0.341          1.000
``snoop_rate``, one set              0.341          1.000
``virus_snoop_rate``                 0.334          1.000
===================================  =============  ============

In the power virus a snoop is taken in every cycle of the window. Nothing holds the stream there,
because the virus's snoops miss or hit lines in S and its window has no fill, drain or other tag
write. Outside the virus, a tag write costs the stream one cycle, and a held-off or
state-changing snoop holds the ones behind it, as the interface document lists.

The new RTL drew a new mutant set, of which the bench first caught 24 of 30 (80%, bar 85%).
Four new directed cases catch four of the six survivors, and the check now gives 28 of 30
(93.3%) and 16 of 20 in control logic (80%). Mutants 22 and 30 survive: neither can be seen at
the ports under the interface document (a tag parity error while a scrub is pending, and the
ready of beat 0 of a sent miss during an open read-modify-write of its set).


Hold buffers by cause
---------------------

``make hold-breakdown`` times the clock tree database (placement parasitics) and the route
stage's global-route database (global-route parasitics) in every mode without that stage's own
hold buffers, against the margin that the stage's repair kept, and sorts each buffer by the
worst endpoint it pads. Run 07's layout (``0878fa5``, rebuilt at 8 threads to the same 23,908
um2 of design area) and this run:

==============================================  ================  ================
Hold buffers                                    Run 07            Run 08
==============================================  ================  ================
clock tree stage (5 ps margin)                  1,798             1,490
route stage                                     3,265 (20 ps)     1,158 (10 ps)
ECO round (shift)                               0                 198
total in the routed design                      5,063             2,846
scan inputs padded for skew, clock tree stage   122               55
scan inputs padded for skew, route stage        286               48
route buffers whose endpoints met the margin    2,733             972
==============================================  ================  ================

The causes, from the breakdown of run 07::

    cause (clock tree stage)       buffers   effective skew med   data delay med
    port budget at mean arrival        928        74.5 ps              40.3 ps
    macro output                       164       216.9 ps             230.1 ps
    skew                               125        23.5 ps              39.9 ps

    cause (route stage)            buffers   effective skew med   data delay med
    skew                               293        25.2 ps              43.2 ps
    port budget at mean arrival        209        51.6 ps              73.6 ps
    macro output                        30       235.4 ps             258.1 ps
    none at a 10 ps margin            2,733

Most route-stage buffers of run 07 padded endpoints that already met 10 ps, because that
repair kept 20 ps on top of the 8 ps uncertainty. Per endpoint at FF, run 07 lost 0.4 ps of hold
slack in the median, 8.8 ps at the 99th percentile and 15.6 ps at most between global route and
sign-off, so the route stage now keeps 10 ps and repairs the routed design below 4 ps. Most
scan-input buffers padded scan paths between two clock leaves. After the clock tree the chains
are now ordered by leaf inside each branch segment, later leaves first in each window of four,
with the chain ends, lockup latches and lengths kept. That took 408 scan-input buffers down to
103.

Left as they are: input ports, whose hold external delay of 0 counts from the mean clock
arrival, so every register later than the mean needs padding (981 buffers at the clock tree
stage), and macro outputs into registers (103). In the route stage, 972 of 1,158 buffers still
pad endpoints that the breakdown finds within the margin without them, so the route repair pads
more than its margin asks. The stages repair in the functional constraints only, so shift, whose
root is ``scan_clk``, reached the ECO round at -3.5 ps of hold, and that round added 198
buffers for it.

Hold by mode, sign-off's own figures:

=========  ===========================  ===========================
Mode       Run 07 hold SS / TT / FF      Run 08 hold SS / TT / FF
=========  ===========================  ===========================
func       n/a / n/a / +11.4 ps          +32.3 / +19.3 / +11.9 ps
shift      n/a / n/a / +11.4 ps          +32.3 / +19.3 / +11.9 ps
capture    n/a / n/a / n/a               +32.3 / +19.3 / +11.9 ps
=========  ===========================  ===========================

Run 07's record kept only the worst hold.


The clock leaf row under the tags
---------------------------------

Run 07's worst VDD point (9.33 mV at (150.9, 123.4) um) was the single row left in the north
mouth of the second channel, with the leaf of ways 2 and 3 and a repair buffer, fed through one
strap piece. That row, and the leaf row of every north mouth, is now blocked for every cell but
the clock branch cells that the clock tree stage sets there, and the channel's M5 straps are
carried up to its rails with their via stacks. Setup and hold did not move for it: the lead
bound at SS went from 130 to 140 ps, which leaves 938 ps for the macro address, and the macro
lead at FF is 57.8 ps or more.

A first build of this kept the row blocked until the fill, which left it empty but for the two
leaf buffers, and the sign-off LVS check failed on them (``wells: 2 n-wells reach no tap``). The
rows are now unblocked just before the fill and blocked again in the ECO round after its fillers
go.

The virus of run 07 had 1.4% less clock-tree power than the sustained workload. The virus now
holds every clock-gate group open at least as often as the sustained workload: it loads sets
10 and 21, holds 15 of the 16 store-queue entries without a drain, and offers a snoop every
cycle.

==================  ================  ================  ================  ================
Figure              Virus, run 07     Virus, run 08     Sustained, 07     Sustained, 08
==================  ================  ================  ================  ================
total power         46.54 mW          47.92 mW          40.50 mW          40.89 mW
clock-tree power    3.11 mW           3.59 mW           3.16 mW           3.59 mW
VDD worst           9.33 mV           5.62 mV           9.45 mV           5.34 mV
VSS worst           3.82 mV           4.50 mV           3.64 mV           3.51 mV
==================  ================  ================  ================  ================

The clock-tree power of the two workloads is now equal to within 0.03%, and the virus is the
heavier one in total and at the worst point of each rail. The worst VDD point is still that
leaf (``macro_clock_leaf_fakeram_256x128_1`` at (148.5, 123.4) um), now 5.62 mV against 5.28 mV
at the next clock buffer elsewhere, where it was three times the drop around it. The worst VSS
point moved to the tag macros' clock trunk in the top row (153.6, 172.3) um, below the bump row
that lies beyond the die's top edge and is left out of the sources.

.. image:: img/r08_ir_power_virus_VDD.png
   :width: 600

.. image:: img/r08_ir_sustained_workload_VDD.png
   :width: 600

The maps before the fix are run 07's (``img/r07_ir_*.png``), and the VSS maps of this run are
``img/r08_ir_power_virus_VSS.png`` and ``img/r08_ir_sustained_workload_VSS.png``.


Sign-off
--------

The sign-off command's verdict, 65 minutes at ``-j 4``::

    PASS  lvs          7 of 7 items passed
    PASS  slack        54 of 54 items passed
    PASS  ir           2 of 2 items passed
            drop/VDD 0.80243 % (at most 2.4), 5.62 mV at macro_clock_leaf_fakeram_256x128_1 (148.5, 123.39)
            drop/VSS 0.64343 % (at most 2.4), 4.5 mV at macro_clock_trunk_fakeram7_64x256 (153.576, 172.26)
    PASS  drc          3 of 3 items passed
    PASS  mutants      2 of 2 items passed
            all: 93.333 % (at least 85), 28 of 30 caught
            control: 80 % (at least 70), 16 of 20 caught
    PASS  goals        4 of 4 items passed
            die_area_um2/min 45634 (at least 45565)
    N/A   record       21 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS latina_lsu: 28 passed; not applicable: frozen, antenna, rebuilt, levels,
    faults, record

The project's own checks in the same run passed: the floorplan check read 53.79% utilization
and chains of 619 and 620 flops, the Vt mix 3.08% SLVT of 63,535 cells after the ECO round, the
macro clock lead 57.8 ps or more at FF with the worst macro-input hold at +82.4 ps and no hold
buffer on a macro input, the scan shift all 16 chains of the netlist after the ECO round, and
the four-state reset check all 31 control outputs known on the RTL and the synthesized netlist.

==================================  ===================  ===================
Figure                              Run 07               Run 08
==================================  ===================  ===================
setup, worst mode and corner        +47.9 ps             +42.1 ps
hold, worst (FF)                    +11.4 ps             +11.9 ps
port skew (limit 62.5 ps)           39.6 ps              45.0 ps
hold buffers                        5,063                2,846
placed cells after the ECO round    64,696               63,535
power on the power virus            46.5 mW              47.9 mW
IR drop VDD / VSS at the virus      1.33% / 0.55%        0.80% / 0.64%
snoops taken per cycle (virus)      0.334                1.000
mutants, all / control              86.7% / 75.0%        93.3% / 80.0%
DRC markers judged                  0                    0
==================================  ===================  ===================

Run 07's mutant figures are of its own draw, which the RTL change replaced.


Worst paths
-----------

The three worst setup paths at SS are in ``func`` and ``capture`` alike::

    +42.1 ps  st_age[2] -> u_store_queue.u_age_matrix.g_row[10].g_column[15].g_pair.older_q
    +42.4 ps  st_valid  -> u_store_queue.g_fields[1].u_data_gate.u_gate/ENA
    +42.8 ps  st_age[2] -> u_store_queue.u_age_matrix.g_row[10].g_column[13].g_pair.older_q

The first path enters at 500 ps after the mean clock arrival (930.9 ps), passes the input buffer
and then three hold buffers of 100 ps together (``hold14366``, ``hold11680``, ``hold14496``),
before a fanout buffer to 53 loads and the age compare of seven gates (330 ps). The hold buffers
pad the port for registers clocked later than the mean, and they sit on the shared net ahead of
the fanout, so the setup-critical load pays for them too. We would next move hold padding of
port nets behind the fanout, onto the branches that need it. The third path is the same. The
second runs from ``st_valid`` through the store queue's write select (OR3, a buffer to 21 loads,
AO21 and a buffer of 15 fF to the clock gate), 400 ps in all; a gate enable needs its data
before the gate's own clock, so we would duplicate the write select per group of entries.

The worst hold path at FF, in every mode::

    +11.9 ps  u_data_array.way[0].dword_q[54] QN -> u_data_array.way[1].dword_q[14] SI

It is a scan path straight from QN to SI between the dword clock gates of ways 0 and 1. Launch
is at 215.9 ps and capture at 250.0 ps, 34.1 ps later, with 22.9 ps of common-path credit. The
chain crosses there from an earlier leaf to a later one, at the edge of a window of four leaf
groups. The next step is to order the groups across window edges too, or to put the crossing
where the launch leaf is the later one.


DRC draws
---------

The deck judges 98 of the die's 486 windows in a draw. On this layout five draws ran, the
default one and ``--seed`` 2 to 5, each with its own output folder:

=================  ============  ==============================  ===============================
Draw               Result        Markers in stock-block rules    Windows shared with the default
=================  ============  ==============================  ===============================
default            3 of 3 pass   123,588                         98
``--seed 2``       3 of 3 pass   122,739                         42
``--seed 3``       3 of 3 pass   124,674                         45
``--seed 4``       3 of 3 pass   125,635                         52
``--seed 5``       3 of 3 pass   129,588                         48
=================  ============  ==============================  ===============================

No draw found a marker outside the rules that stock blocks break too. The draws overlap: each
shares 42 to 52 of its 98 windows with each other draw. ``scripts/drc_windows.py`` told the
windows apart from their clipped GDS files and counted 214 distinct windows in all five draws,
or 216 if the two windows that it could not tell apart are distinct. So the five draws judged at
most 44.4% of the die, and the rest of it was not checked.


What failed or was not checked
------------------------------

* A dry run of ``make signoff`` on the commit before the fill fix failed LVS (wells) and
  mutants, as above. Both were fixed at their cause before this run.
* The hold breakdown was run on run 07's layout and on this one, not on the ECO round, whose 198
  shift buffers are counted from its log.
* The loss of hold slack from global route to sign-off was measured on run 07's layout and not
  again on this one.
* The VSS worst drop rose from 3.82 to 4.50 mV with the heavier virus. It is well within the
  limit, and nothing was changed for it.
