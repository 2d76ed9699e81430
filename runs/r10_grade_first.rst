Run 10: the 1 GHz grade with release 1.0's flow
===============================================

The first attempt at the 1 GHz grade changed nothing but the clock. The RTL, floorplan, power
grid, scan, clock tree and repair scripts were release 1.0's, and synthesis read the grade's
mode file with its 1.0 ns core period and budgets at the same fractions of the period. The
question was how far synthesis at the grade's clock gets on its own, before any Vt, sizing or
RTL work.

Release 1.0's routed layout, timed at 1.0 ns, left register paths at about -190 ps (the load
queue's ``held_q`` from the candidate age, the store queue's ``head_mask`` and the drain's
atomic ALU). Those paths were built for 1.25 ns. Synthesis at 1.0 ns rebuilt them.

Synthesis
---------

===============================  ==================  ==================
Figure                           800 MHz (run 08)    1 GHz (run 10)
===============================  ==================  ==================
cells with the 10 macros         51,627              52,610
registers                        9,911               9,911
area with the macros             21,557.2 um2        21,645.3 um2
LVT / RVT / SLVT cells           10.3 / 87.6 / 2.1%  19.9 / 74.9 / 5.2%
synthesis estimate of the clock  met, 0 ps to spare  met, 5 ps to spare
===============================  ==================  ==================

Standard-cell area grew 1.2% (7,297 against 7,209 um2 without the 14,348 um2 of macros),
well inside the grade's 10% budget. Synthesis took the faster cells where they paid, mostly
LVT. The latest path in its estimate ran from ``late_flush_age`` to the store queue's
``head_data``.

The first synthesis of the grade read no constraints at all. Its mode file sources the shared
one from the folder above, which synthesis may not read unless told, so it only warned and
built for area (50,330 cells, "no path is timed"). Synthesis now gets the constraints folder
as a folder it may read, and a run that times no path or cannot read a constraint file fails.

Placement and clock tree
------------------------

Placed timing at SS with ideal clocks and no timing repair was -137.1 ps (TNS -1,827 ps over
about 50 endpoints), against -42.9 ps for the 800 MHz grade at the same stage::

    -137.1 ps  u_load_pipe.t_q[16] -> u_data_array.way[2].dword_q[60]   fanout 512 through 15 inverters
     -35.5 ps  store-queue escape counter count_q[10]
     -12.9 ps  u_load_pipe.m_cause_q[0]

The worst is the doubleword select bit of stage T, which drives the doubleword multiplexers of
all eight ways along the 180 um band. Placement's electrical repair had buffered it as a chain
of 15 inverters. The clock tree stage's setup repair rebuilt it as a tree, and after the tree
setup stood at +4.2 ps at SS and hold at +7.9 ps at FF, with 1,152 hold buffers. Utilization
was 54.0% placed and 55% after the tree.

Global route
------------

The route stage stopped on overflow: 7, 4 and then 2 gcell edges as the M2 share went from
0.25 to 0.1 and the M3 share to 0. All of them were horizontal edges at y = 173.3 um near
x = 149 um, in the strip between the core's top edge (172.26 um) and the die's, where the
north pins' wires turn. The edges still had free tracks on M2, so the share list now goes on to
0.05 and 0 before it stops. At 0.05 the route had no overflow.

Routed and signed off
---------------------

The routed layout after the ECO round met setup by +14.4 ps at SS and hold by +9.8 ps in the
flow's own extraction, with no routing violation. Sign-off's timing groups on it
(``signoff run signoff/latina_lsu_1ghz.toml --only slack,clocks,electrical``)::

    PASS  electrical   19 of 19 items passed, 649 s
    PASS  slack        54 of 54 items passed, 650 s
            note: paths that touch fakeram7_64x256, fakeram_256x128 are estimates: the timing views are typical only
    PASS  clocks       21 of 21 items passed, 2630 s
    figures: period_ns=1 setup_slack_ns=0.027257 hold_slack_ns=0.011078

==========================  =====================  =====================  =====================
Mode                        setup SS               hold SS / TT / FF      setup FF
==========================  =====================  =====================  =====================
func                        +27.3 ps               +28.0 / +16.8 / +11.1  +212.9 ps
capture                     +33.9 ps               +28.0 / +16.8 / +11.1  +254.5 ps
shift                       +809.0 ps              +26.1 / +16.8 / +11.1  +908.8 ps
==========================  =====================  =====================  =====================

Port skew was 26.3 ps against the grade's 50 ps bound, and clock skew 34.8 ps. So the grade
met timing in every mode and corner on its first routed layout, with synthesis at its clock as
the only change. The other groups (bench, power, IR, DRC, LVS and the rest) were not run on
this layout, which run 11 replaced.

What this decided: no RTL change and no Vt work beyond what synthesis and repair choose were
needed, so the grade keeps release 1.0's RTL and its mutant draw. Run 11 then takes the hold
padding that the flow put ahead of setup-critical fanouts, and the grade's own checks, into
the shared flow for both grades.

Not checked on this layout: the scan_en insertion and the port class report (the flow wrote
them from run 11 on), the Vt mix after routing, and the hold buffer breakdown. Of its 2,259
hold buffers, 860 sat in chains from 242 port buffers (counted on the routed netlist).
