Run 07: sign-off passes after the ECO round
===========================================

Commit ``f7338ad`` was built with ``make signoff SIGNOFF_FLAGS="--record -j 4"``: the layout to
GDS with the fixes of run 06 (widened grid slivers, fixed outline, ECO round for bare ports and
late clocks), the hand-off views, the project's own checks, the sign-off command, and then the
sustained-workload power run and the IR maps. The power virus of this commit is the heavier
one (46.5 mW against 38.4 mW in run 06).

.. image:: img/r07_routed.png
   :width: 600

The routed layout after the ECO round (``make eco-image-small``).

The ECO round found four input ports that reached logic beside their buffer (the two of run 06
and two more on this layout) and buffered them; no register was more than 55 ps after its
clock's mean, so no clock buffer was enlarged::

    eco: func on the routed design, setup 59.6 ps at SS, hold 10.0 ps at the worst corner
    eco: 4 input ports without a buffer, 0 clock buffers to enlarge
    eco: func after the repair, setup 40.4 ps at SS, hold 10.0 ps at the worst corner

The sign-off command's verdict, 53 minutes at ``-j 4``::

    PASS  drc          3 of 3 items passed
    PASS  clocks       21 of 21 items passed
    PASS  electrical   19 of 19 items passed
    PASS  slack        54 of 54 items passed
    PASS  ir           2 of 2 items passed
            drop/VDD 1.3334 % (at most 2.4), 9.33 mV at rebuffer5746 (150.876, 123.39)
            drop/VSS 0.54557 % (at most 2.4), 3.82 mV at macro_clock_leaf_fakeram_256x128_1
    N/A   record       19 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS latina_lsu: 28 passed; not applicable: frozen, antenna, rebuilt, levels,
    faults, record

==================================  ===================  ===================
Figure                              Run 06               Run 07
==================================  ===================  ===================
setup, worst mode and corner        +57.2 ps             +47.9 ps
hold, worst (FF)                    +9.3 ps              +11.4 ps
port skew (limit 62.5 ps)           66.4 ps              39.6 ps
DRC markers judged                  1                    0
ports without a buffer              2                    0
power on the power virus            38.4 mW              46.5 mW
IR drop VDD / VSS                   0.995% / n/a         1.33% / 0.55%
placed cells after the ECO round    65,102               64,696
==================================  ===================  ===================

The project's own checks in the same run: the scan shift passed on all 16 chains of the
netlist after the ECO round, the four-state reset check found all 31 control outputs known on
the RTL and on the synthesized netlist, the floorplan check read 53.8% utilization, the Vt mix
3.97% SLVT, and the macro clock lead was 48.1 ps or more at FF with the worst macro-input hold
at +70.5 ps. The ECO round's clock report counts only the hold buffers that the round adds
(none); the routed design holds 5,063, none on a macro input.

The worst VDD drop lies in the top row of the north mouth of the second channel, which under
the tags keeps the clock leaf of ways 2 and 3 and, in this run, a repair buffer. It is the only
row there and is fed from short rail pieces, so it reads about three times the drop around it.
It is within the limit and is left as it is.

The DRC deck runs on 98 of the die's 486 windows by default. A second sample of the same
layout (``signoff run --only drc --seed 2``) also passed, 3 of 3 items, so 196 windows at most
were judged; the rest of the die was not.

IR-drop maps
------------

``make signoff`` drew the maps from this run's voltage tables (``make ir-maps``). The sustained
workload (a load hit every cycle, 40.50 mW) was run with ``--only power,ir`` on a configuration
that copies the limits with only the power window changed.

==================  ==========  ==================  ==================
Workload            Power       VDD worst / mean    VSS worst / mean
==================  ==========  ==================  ==================
power virus         46.54 mW    9.33 / 1.20 mV      3.82 / 1.50 mV
sustained           40.50 mW    9.45 / 0.97 mV      3.64 / 1.23 mV
==================  ==========  ==================  ==================

Note that the sustained workload's worst VDD point (the same buffer in the mouth row) drops
0.12 mV more than the virus's, although its total power is 13% lower: that row carries the
load pipeline's clock, whose gates open more often with a hit every cycle. Both are 1.35% or
less against the 2.4% limit.

.. image:: img/r07_ir_power_virus_VDD.png
   :width: 600

.. image:: img/r07_ir_sustained_workload_VDD.png
   :width: 600

The VSS maps are ``img/r07_ir_power_virus_VSS.png`` and ``img/r07_ir_sustained_workload_VSS.png``.
