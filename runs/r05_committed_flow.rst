Run 05: the committed design through the flow
=============================================

A clean clone of commit ``dbb5225`` was built with ``make final`` (synthesis, floorplan,
placement, clock tree, routing), the layout tool at 8 threads. It stopped at global routing.

.. image:: img/r05_placed.png
   :width: 600

The placed design.

======================================  ================================================
Figure                                  Value
======================================  ================================================
cells after synthesis, macros included  51,327 (9,907 registers)
synthesis area                          21,554.7 um2
die, core                               261.63 x 174.42 um, 255.15 x 170.10 um
placed setup WNS / TNS at SS            -47.9 ps / -240.3 ps (target -62 ps)
placed hold WNS, ideal clocks           +7.9 ps
utilization, placed                     54%
scan                                    16 chains, 9 lockup latches, 289 scan_en buffers
clock tree setup SS / hold FF           +18.4 ps / +7.8 ps
macro clock lead                        58.7 ps or more at FF, 119.8 to 128.8 ps at SS
hold buffers after the tree             1,814, none on macro inputs
global route overflow                   2 gcell edges after three tries
======================================  ================================================

Placed setup is within 5% of the period. The worst placed paths run from the tag engine's
lookup result into the miss table and the victim line; the miss allocation that failed by
90 ps before commit ``3ba04e1`` now has more than 80 ps of slack.

Global routing overflowed on 10 gcell edges with the M2 and M3 shares of 0.25 and 0.1 and
on 2 edges with 0.15 and 0.05 and with 0.1 and 0. The router's first routes overflowed by
50,548 tracks, so the design is routable only with most of its extra iterations. The two
edges that stay sit at the top of the third pin channel (x 152.5 um, y 121 um), where the
address and control pins of way 3 meet the fill data coming down from the north strip. The
design of run 04, with a different netlist, routed with no overflow. The cause is not fixed
yet: the next step is to open that channel mouth, for example by moving the channel-end
soft blockage or spreading the fill-data buffers, and to judge it at global route.
