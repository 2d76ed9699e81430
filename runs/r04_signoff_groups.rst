Run 04: sign-off timing, layout, power and IR groups on a routed design
=======================================================================

The flow of run 03, with the fixes that run led to, was taken to a final DEF (06:51) from the
working RTL of 06:35 and checked group by group with the sign-off command, each group in a
folder of its own. The RTL has changed since (commits ``3ba04e1`` and ``69b04ab``), so these
figures belong to that layout, not to the committed RTL, which run 05 follows.

.. image:: img/r04_routed.png
   :width: 600

Routed and filled, supplies hidden.

==========  =========================================  ============
Group       Result                                     Time
==========  =========================================  ============
slack       PASS 54 of 54                              (with clocks)
parasitics  PASS 3 of 3
electrical  PASS 19 of 19
clocks      PASS 21 of 21                              37 min
placement   PASS 4 of 4, utilization 55.1%             7 min
macros      PASS 11 of 11
grid        PASS 7 of 7
routing     PASS 6 of 6, 0 router violations
antenna     N/A, the kit has no antenna rules
power       PASS, 38.8 mW                              11 min
ir          PASS, VDD 6.40 mV (0.91%), VSS 4.59 mV
==========  =========================================  ============

Worst slack by mode and corner, in ps::

    mode     setup SS  setup TT  setup FF  hold SS  hold TT  hold FF
    func      +57.5    +210.8    +291.0    +35.5    +21.7    +15.7
    shift   +1186.6   +1208.8   +1217.9    +12.0     +7.2     +7.0
    capture   +57.5    +254.2    +340.1    +35.5    +21.7    +15.7

Clock figures: clock-pin slew 42 ps at TT (limit 60), register skew 62 ps, port-register
skew 46 ps, mean clock arrival of ``clk`` 373, 279 and 227 ps at SS, TT and FF. The macros
lead their registers by at least 53.7 ps at FF and at most 109.4 ps at SS.

The IR drop rests on the power virus of the bench, which draws 38.8 mW at TT over its
2.5 us window (macros 29.8 mW, clock 2.7 mW), about half the 76 mW of the plan's estimate.
Each data macro reads 3.1 mW with the 0.85 mW that the limits add, each tag macro 2.3 mW.
The drop is linear in power, so twice the power would still read about 1.8%. The macros
have typical views only, so the power and drop are estimates. The bump array stops at the
row at 125 um, and the row at 175 um, whose pads would hang over the die edge, is left out,
which makes the figure pessimistic.

Not run: drc, lvs, gatesim, equiv, rtl, structure, crossings, coverage and mutants on this
layout. The shift-mode hold margin of 7.0 ps at FF is the thinnest figure.
