Run 06: channel mouths, a routed design and the first whole sign-off run
========================================================================

Run 05 stopped at global routing with two gcell edges of overflow at the corner of way 3, at
the top of the second pin channel (x 152.8 um, y 121 um). Its congestion report named nets
of buffers that timing repair had placed in the channel's north mouth, and a picture of that
corner showed a clump of cells right at the top of the channel. The soft blockages meant to
keep the mouths clear began beyond the macro halos, so the channel's own 9.2 um of width
stayed open, and under the tags the north blockage was only 0.22 um high.

A probe on the clock-tree database moved the cells out of 3 um mouths and routed it again:
6 overflowing edges fell to 1 at the M2/M3 shares of 0.15/0.05 and to none at 0.1/0. The
floorplan now removes the mouth rows and their taps and marks each mouth with a hard
blockage. The top row of a north mouth stays for the clock leaf of the channel's two macros,
because without it the legalizer put the leaves of the two channels under the tags up to
24 um away, the macro branch became 50 ps slower and the lead at SS rose to 143 ps. The tree
stage also adds a stage to any leaf whose macros lead by more than 130 ps at SS while the FF
lead holds (commit ``6f3da73``).

.. image:: img/r06_routed.png
   :width: 600

The routed layout of run 06.

==================================  ===================  ===================
Figure                              Run 05               Run 06
==================================  ===================  ===================
global route overflow               2 edges (last try)   0 (first try)
macro lead at FF / at SS            58.7 / 120 to 129    56.1 / 110 to 124
hold buffers after the tree         1,814                1,076
routed setup at SS (flow)           n/a                  +43.4 ps
routed hold at FF (flow)            n/a                  +10.0 ps
detailed route violations           n/a                  0
==================================  ===================  ===================

Layout, ECO round and views took under five minutes at 8 threads. The whole sign-off run
(``signoff run``, every group, ``-j 4``) then took 62 minutes and ended::

    PASS  lvs, rtl, equiv, crossings, grid, placement, bench, power, coverage, macros, ir,
          parasitics, slack (54 of 54), corners, routing, gatesim, mutants, exceptions, sdc
    FAIL  electrical   fail port_buffers: 2 ports meet logic with no buffer or pad between:
                       rob_flush_age[1], rob_flush_age[5]
    FAIL  drc          fail rule/V5.M5.EN.1: 1 of 'Min. enclosure of V5 by M5 on at least two
                       opposite sides : 11nm' at (147.23, 119.34)
    FAIL  clocks       fail port_skew/func/SS/clk: 0.066385 ns (at most 0.0625),
                       u_data_array.way[4].dword_q[38]$_DFF_P_/CLK at 0.4823, mean 0.4159
    ERROR record       runs/signoff.csv has no row for latina_lsu
    SIGNOFF FAIL latina_lsu (not signed off): 25 passed

Its figures: setup +57.2 ps (func, SS), hold +9.3 ps (FF), 38.4 mW and 0.995% IR drop
(6.97 mV) on the power virus of that commit, 97.98% of lines and 97.26% of branches covered,
86.7% of mutants and 75.0% in control logic caught.

Causes and fixes, in commit ``e8a3bd2``:

* The DRC marker sits on a core M5 strap piece 24 nm wide that the grid leaves where it meets
  the macro grids between the band and the tags, at the top of both channels under the tags
  (x 104.46 and 147.23 um). Both were in run 04 as well. The grid script now widens any M5
  piece narrower than the strap width. The deck ran on 98 of 486 windows, so other windows
  were not judged in this run.
* Timing repair at the clock tree had split the loads of two ``rob_flush_age`` inputs between
  the port buffer and logic. The ECO round now buffers each input port that reaches anything
  but a buffer.
* The late register is a T register in way 4's channel, whose gated clock is buffered from
  outside the channel. The ECO round now enlarges the clock buffer of any register more than
  55 ps after its clock's mean at any corner.
* The run record is written by the next whole run with ``--record``.

Not checked in this run: the scan shift simulation and the four-state reset check, which
were added after it, and the IR maps.
