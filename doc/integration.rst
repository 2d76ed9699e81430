========================
Latina-LSU integration
========================

Latina-LSU (``latina_lsu``) is the load-store unit of one core, handed to the chip as one flat,
hardened ASAP7 block. The chip places 64 copies, one beside each core. Each copy takes loads
and stores from the address-generation partition on its west edge, returns load results to the
register file on its east edge, talks to the L2 partition on its north edge, and takes its
configuration, clocks, resets and test controls on its south edge. These notes are for the
engineer who places, connects and times the block at chip level. What the ports do is given in
the interface document, and how the design works in the specification. The block comes in two
speed grades with the same outline and pins. The notes describe the 800 MHz grade, and
`The 1 GHz grade`_ gives what differs in the faster one.

Measured figures name the run that gave them. Every such figure appears once, in the table or
sentence that names its run. Figures that rest on the macros' typical-only views are estimates.


Outline and pins
================

The outline was fixed at RTL freeze.

===============  ==============================================
Item             Size
===============  ==============================================
Die              261.63 x 174.42 um, origin at (0, 0)
Core             255.15 x 170.10 um
Core margin      3.24 um east and west, 2.16 um north and south
Rows             630 rows of 0.27 um
===============  ==============================================

Every signal pin is a rectangle 0.024 um wide and 0.084 um deep at the die edge, one per port.
Pins of each interface stand together in the order below. The pin-order view
(``latina_lsu_pins.txt`` in the hand-off folder) lists every port with its edge, layer and pin
centre, the west and east edges from south to north and the north and south edges from west to
east.

=====  =====  ====  =====================================================  ======================  =======================
Edge   Layer  Pins  Interfaces in pin order                                Span (run 12)           Neighbour
=====  =====  ====  =====================================================  ======================  =======================
west   M4     193   ``rob_``, ``st_``, ``ld_``                             y = 41.1 to 133.3 um    address generation and TLB
east   M4     86    ``ldr_``, ``ord_``                                     y = 3.3 to 31.9 um      register file, with the bypass network beyond it
north  M5     372   ``l2_req_``, ``l2_fill_``, ``l2_wb_``, ``snp_``        x = 154.1 to 243.1 um   L2 partition and its snoops
south  M5     145   ``cfg_``, scan chains 0 to 7, ``rst_n``,               x = 4.4 to 253.1 um     chip control, clocks and test
                    ``ctrl_rst_n``, ``ctrl_clk_phase``, ``clk``,
                    ``scan_clk``, ``test_mode``, ``scan_en``, scan
                    chains 8 to 15
=====  =====  ====  =====================================================  ======================  =======================

The pin pitch is 0.48 um on the west edge, 0.336 um on the east edge, 0.24 um on the north edge
and 0.288 um along ``cfg_``. Each scan chain has its ``scan_in`` and ``scan_out`` pins side by
side, about 5.5 um apart on the west half and 7.5 um apart on the east half of the south edge.

The abstract obstructs M1 to M9 over the whole die, so the chip routes nothing across the block
and reaches every signal pin from outside the outline on the pin's own layer. M8 and M9 carry
the block's power only (see `Power`_).


Timing at the boundary
======================

The block was signed off with the budgets below in the functional (``func``) and scan capture
(``capture``) modes. Each budget is an external delay counted from the mean clock arrival at
the block's own registers, so it assumes that the chip clocks the neighbour's registers at the
same time as the block's. Every port also has an external delay of 0 for hold. Clock
uncertainty is 38 ps for setup and 8 ps for hold.

===================================================================  ====  ==========  ===========  ==========================
Ports                                                                Dir   Clock       Budget       Driver or load assumed
===================================================================  ====  ==========  ===========  ==========================
``ld_``, ``st_``, ``rob_`` (west)                                    in    clk         500 ps       ``BUFx4_ASAP7_75t_R``
``ld_ready``, ``st_ready`` (west)                                    out   clk         500 ps       5 fF
``ldr_``, ``ord_`` (east)                                            out   clk         625 ps       10 fF
``l2_``, ``snp_`` (north)                                            in    clk         560 ps       ``BUFx4_ASAP7_75t_R``
``l2_``, ``snp_`` (north)                                            out   clk         560 ps       5 fF
``cfg_`` (south)                                                     in    ctrl_clk    1,125 ps     ``BUFx4_ASAP7_75t_R``
``cfg_`` (south)                                                     out   ctrl_clk    1,125 ps     5 fF
``ctrl_clk_phase``, ``test_mode``, ``scan_en``, ``scan_in`` (south)  in    clk         625 ps       ``BUFx4_ASAP7_75t_R``
``scan_out`` (south)                                                 out   clk         625 ps       5 fF
other ports in ``shift``                                             both  scan_clk    5,000 ps     as above
``clk``, ``scan_clk``                                                in    (clocks)    none         ``BUFx8_ASAP7_75t_R``
``rst_n``, ``ctrl_rst_n``                                            in    none        1,250 ps     ``BUFx4_ASAP7_75t_R``
===================================================================  ====  ==========  ===========  ==========================

The two resets have no budget. They are asynchronous at the pin and are bounded by a maximum
delay of 1,250 ps from the pin to the first synchronizer stage, with no hold check.

The table below reads the SS Liberty model. For each port group it gives the worst setup at the
pin (inputs) or the worst clock-to-output (outputs), both counted from the ``clk`` pin, and the
external delay that is left for the neighbour. That is the period less 38 ps of uncertainty and
less the model's figure, corrected by the mean latency L of the clock at the block's registers,
which the chip balances against the neighbour's registers::

    left for an input  = period - 38 ps - setup            - L
    left for an output = period - 38 ps - clock-to-output  + L

The ``cfg_`` ports count the 2,500 ps period of ``ctrl_clk``, because the chip times them over
two ``clk`` periods (see `Views`_). For example, ``rob_flush_age[2]`` needs 243.8 ps of setup at
the pin, so a west neighbour has 1,250 - 38 - 243.8 - 398.3 = 569.9 ps, which is 69.9 ps more
than its 500 ps budget.

Run 12, SS, L = 398.3 ps for ``clk`` and 389.3 ps for ``ctrl_clk``:

============================================  ====  ========  ======  ======================  ===============  ===========  ========
Ports                                         Dir   Period    Budget  Worst port              Setup or output  Left         Margin
============================================  ====  ========  ======  ======================  ===============  ===========  ========
``ld_``, ``st_``, ``rob_``                    in    1,250 ps  500     ``rob_flush_age[2]``    244 ps           570 ps       70 ps
``ld_ready``, ``st_ready``                    out   1,250 ps  500     ``st_ready``            716 ps           895 ps       395 ps
``ldr_``, ``ord_``                            out   1,250 ps  625     ``ldr_cause[1]``        801 ps           810 ps       185 ps
``l2_``, ``snp_``                             in    1,250 ps  560     ``l2_fill_valid``       90 ps            724 ps       164 ps
``l2_``, ``snp_``                             out   1,250 ps  560     ``l2_wb_addr[11]``      854 ps           756 ps       196 ps
``cfg_``                                      in    2,500 ps  1,125   ``cfg_araddr[9]``       320 ps           1,753 ps     628 ps
``cfg_``                                      out   2,500 ps  1,125   ``cfg_wready``          597 ps           2,254 ps     1,129 ps
``ctrl_clk_phase``, ``scan_en``, ``scan_in``  in    1,250 ps  625     ``scan_en``             68 ps            746 ps       121 ps
``scan_out``                                  out   1,250 ps  625     ``scan_out[14]``        712 ps           898 ps       273 ps
============================================  ====  ========  ======  ======================  ===============  ===========  ========

The figures were computed with ``python3 scripts/check_delivery.py boundary FOLDER --signoff
RUN``, which reads the netlist's ports, wraps the SS model in a netlist that passes every port
through, applies the drivers and loads of the functional constraints, sets every external delay
to 0 and reads each port's slack in the timer (``sta``). The latencies come from the sign-off
run. The model gives a little more room than sign-off found on the layout. At
``rob_flush_age[2]``, which starts the worst setup path of run 12, sign-off left 554 ps (the
500 ps budget and 54.1 ps of slack), where the model gives 570 ps. So the chip should hold each
neighbour to the budget and treat the margin as reserve.


Clocks
======

``clk`` is the core clock, 800 MHz (1.25 ns). It enters on the south edge and drives one tree
for the whole block. The chip drives it like a ``BUFx8_ASAP7_75t_R`` would, into a pin of
7.44 fF at SS (run 12). Note that the block's registers see ``clk`` well after the pin, because
the tree inside is deep. The chip's tree must reach the block's ``clk`` pin earlier than the
neighbours' registers by that latency, which is what the budgets assume.

=================  =========================  ==========================  ===================  ================
Clock              Mean register latency      Model clock-tree arcs,      Register latency     Port-register
                   SS / TT / FF               earliest to latest, SS      spread at SS         skew at SS
=================  =========================  ==========================  ===================  ================
clk                398.3 / 294.2 / 236.0 ps   203 to 452 ps               345.8 to 465.9 ps    43.8 ps (limit 62.5)
ctrl_clk           389.3 / 286.4 / 229.2 ps   (inside the clk arcs)       345.8 to 424.8 ps    6.7 ps (limit 125)
scan_clk (shift)   534.7 / 378.5 / 291.0 ps   none                        not reported         17.2 ps (limit 500)
=================  =========================  ==========================  ===================  ================

All figures are of run 12. The mean latencies and skews are sign-off's, the spreads come from
the layout report after the ECO round, and the clock-tree arcs are those of the SS Liberty model
at the smallest clock slew (158 to 337 ps at TT, 133 to 272 ps at FF). The earliest sinks are
the macros' clock pins, which the tree clocks 118 to 127 ps ahead of the registers that drive
them at SS (59 to 66 ps at FF). The SS model states a minimum period of 1,175 ps.

``ctrl_clk`` runs at 400 MHz and is made inside the block. A clock gate on the core tree passes
every other ``clk`` pulse, and its enable is a flop that loads ``ctrl_clk_phase`` at every
``clk`` edge and has no reset. When ``ctrl_clk_phase`` is high in the cycle that ends at edge
n, ``ctrl_clk`` rises at edge n+1 and falls half a core period later. For example, a phase that
is high between edges 2 and 3 gives a ``ctrl_clk`` rise at edge 4. The chip's clock controller
must drive ``ctrl_clk_phase`` high in every other cycle without a break, through both resets,
and the configuration bus master must launch and sample ``cfg_`` on the same ``ctrl_clk``
edges. ``ctrl_clk_phase`` itself has a 625 ps budget on ``clk``.

``scan_clk`` is the 100 MHz shift clock, asynchronous to ``clk``, also driven like a
``BUFx8_ASAP7_75t_R``. A multiplexer at the root of the tree selects it when ``test_mode`` and
``scan_en`` are both high, and ``clk`` otherwise.

==========  ===========  =========  ========================================================
Mode        test_mode    scan_en    Root clock and use
==========  ===========  =========  ========================================================
func        0            0          ``clk``, normal operation
shift       1            1          ``scan_clk``, every register on its scan chain
capture     1            0          ``clk`` at speed, registers take their functional inputs
==========  ===========  =========  ========================================================

In function the chip must hold ``test_mode`` and ``scan_en`` low. The functional constraints
leave ``scan_en`` free only so that its tree is timed at the core clock. In the netlist it
drives the scan enable of every register and the test enable of every clock gate, which would
also run ``ctrl_clk`` at the core rate. The root multiplexer is built from plain kit gates and
is not glitch-free, so ``test_mode`` and ``scan_en`` must change only while ``clk`` and
``scan_clk`` are both low.


Resets
======

Both resets are active low and asynchronous at the pin. Each passes a two-flop synchronizer in
its own domain, and every register inside resets synchronously, so the clocks must run while a
reset is low. What each reset does alone is given in the interface document, section Clocks,
resets and modes, and summarized here.

==============  ==================================  ==========================================================
Reset           Minimum low time                    Alone, it
==============  ==================================  ==========================================================
``rst_n``       4 ``clk`` cycles                    clears the queues, pipeline, miss table, locks and snoop
                                                    unit, abandons every transfer on ``ld_``, ``st_``, ``l2_``
                                                    and ``snp_``, clears the counters and keeps the
                                                    configuration, and is followed by the tag walk
``ctrl_rst_n``  4 ``ctrl_clk`` cycles (8 ``clk``)   returns the AXI slave and the configuration registers to
                                                    their reset values and abandons an AXI transfer, while
                                                    core traffic goes on
==============  ==================================  ==========================================================

``rst_n`` must reach the block, the core and the L2 partition's side of this block's channels
together, because the interface treats it as one reset of both ends. A transfer in flight is
then lost on both sides at once. The miss table is cleared, so the L2 must send no fill for a
request that it took before the reset. ``ctrl_rst_n`` likewise goes to the block and to the
configuration bus master together. The two resets may be low together, in any order.

Readies behind a reset are low after the third clock edge of their domain after the pin falls.
After ``rst_n`` rises, the block invalidates its 64 tag sets, and ``ld_ready``, ``st_ready``,
``snp_req_ready`` and ``l2_fill_ready`` rise between 64 and 72 cycles later. The first access
can be offered at any time and is taken in the first cycle in which its ready is high. After
``ctrl_rst_n`` the ``cfg_`` readies rise once the synchronizer has released the control
domain, and the first AXI access is taken at the first ``ctrl_clk`` edge with its ready high.


Test
====

The block has full scan with 16 chains, stitched by location after placement. Chain i runs from
``scan_in[i]`` to ``scan_out[i]``. The scan flop has only an inverted output, so every flop
inverts, and a chain with an odd number of flops returns its input inverted.

==========================  =====  =================  ===============
Chains (run 12)             Flops  scan_out shows     Lockup latches
==========================  =====  =================  ===============
0 to 6                      620    scan_in            1 each
7 to 9, 11 to 15            619    scan_in inverted   none
10                          619    scan_in inverted   1
==========================  =====  =================  ===============

That is 9,911 flops and 8 lockup latches. Flops on the ``ctrl_clk`` branch stand first in their
chain, and where a chain passes to the core branch it goes through a lockup latch clocked by
the control branch. The chains are stitched by location after placement and
ordered by clock leaf after the clock tree. The hand-off folder gives the chain order in
``latina_lsu_scan.def``, a DEF file with only a SCANCHAINS section, which a DFT tool reads
with the netlist. Each chain starts at its ``scan_in`` pin, lists its flops (SI in, QN out) and
lockup latches (D in, Q out, no scan bit) in shift order, and stops at its ``scan_out`` pin.

A test runs as follows.

1. With ``clk`` and ``scan_clk`` low, set ``test_mode`` high and then ``scan_en`` high. The root
   now passes ``scan_clk``, and every clock gate passes it through its test enable.
2. Shift with ``scan_clk`` at up to 100 MHz. 620 pulses load the longest chain, which takes
   6.2 us at 10 ns. The scan shift simulation holds ``clk`` low and both resets high.
3. Stop ``scan_clk`` low and set ``scan_en`` low while ``clk`` is low. The root passes ``clk``.
4. Capture with ``clk`` pulses at speed. ``ctrl_clk`` pulses only where the phase flop, which
   the chains load, allows it, and that flop keeps loading ``ctrl_clk_phase`` at every pulse.
5. Stop ``clk`` low, set ``scan_en`` high and shift the result out while the next pattern goes
   in.

Shift is timed at ``scan_clk`` with 5 ns on every port, and capture with the functional budgets.


Power
=====

The block has one supply pair, VDD and VSS at 0.7 V nominal. Both are pins of the abstract on
M9, as straps 1.8 um wide that run north to south over the core at 6.25 um pitch per net. The
straps come in VDD and VSS pairs centred on the bump lines. The grid inside has these layers.

=======  =====================================================  =======================
Layer    Use                                                    Width and pitch
=======  =====================================================  =======================
M1, M2   rails along the rows                                   0.018 um
M5       straps, over the macros as well                        0.12 um at 2.16 um
M6       straps, over the macros as well                        0.288 um at 4.32 um
M7       straps under every second M9 pair                      0.544 um at 12.5 um
M8       straps east to west, power only                        1.8 um at 6.25 um
M9       straps north to south, power only, the supply pins     1.8 um at 6.25 um
=======  =====================================================  =======================

The macros bring their supplies as M4 stripes, which the M5 straps cross.

The block expects VDD and VSS bumps on a 50 um array above it, alternating as a checkerboard,
with a VDD bump at (25, 25) um from the block's own origin. On this die that is 15 bumps:

=====  ===================================================================================
Net    Bump centres from the block's origin (um)
=====  ===================================================================================
VDD    (25, 25), (125, 25), (225, 25), (75, 75), (175, 75), (25, 125), (125, 125), (225, 125)
VSS    (75, 25), (175, 25), (25, 75), (125, 75), (225, 75), (75, 125), (175, 125)
=====  ===================================================================================

The IR analysis fed each bump as nine ideal sources on the M9 straps under a 16 um pad, 72 for
VDD and 63 for VSS. The row at y = 175 um lies 0.58 um beyond the top edge and was left out,
which is pessimistic. In every copy the bumps must fall at these places relative to the block's
origin, whatever the copy's orientation, or the drop must be analysed again.

Power is sign-off's, at TT and 800 MHz, with the activity of the testbench over 2,499 ns of
each workload (run 12, an estimate because of the macros):

==================  ========  ========  =======  ==========  =============  ==========
Workload            Total     Macros    Clock    Registers   Combinational  64 copies
==================  ========  ========  =======  ==========  =============  ==========
power virus         48.04 mW  31.27 mW  3.59 mW  6.75 mW     6.42 mW        3.07 W
sustained           40.94 mW  29.80 mW  3.59 mW  5.32 mW     2.23 mW        2.62 W
==================  ========  ========  =======  ==========  =============  ==========

The power virus loads every cycle to alternating sets with a full store queue of partially
matching stores, a snoop every cycle and fills in every freed slot. The sustained workload is a
load hit every cycle.

The limit is 3% of 0.7 V (21 mV) per rail at 1.25 times the power-virus power. A static drop
grows in proportion to the current, so sign-off held the drop at the virus power itself to 2.4%.
Scaled to 1.25 times, the drops of run 12 stand well within the limit.

==================  ==================  =====================  ==================  =====================
Workload            VDD drop            VDD at 1.25 times      VSS drop            VSS at 1.25 times
==================  ==================  =====================  ==================  =====================
power virus         5.62 mV (0.80%)     7.03 mV (1.00%)        4.54 mV (0.65%)     5.68 mV (0.81%)
sustained           5.34 mV (0.76%)     6.68 mV (0.95%)        3.52 mV (0.50%)     4.40 mV (0.63%)
==================  ==================  =====================  ==================  =====================

The worst VDD point is the clock leaf in the top row of the north mouth of the second macro
channel, at (148.5, 123.4) um, and the worst VSS point the tag macros' clock trunk in the top
row, at (153.6, 172.3) um. The IR maps of both workloads are in the hand-off folder.

The whole drop budget belongs to this block. In a hierarchy the drops of the levels add, and the
limit is shared out between them. Latina-LSU is signed off flat, at one level, and the bumps
land on its own M9 straps, so there is no chip grid between a bump and the block that could take
a share. The chip must therefore bring the bumps straight down onto the block's M9. Any grid or
redistribution layer that it puts between them adds its drop to the block's and would need a
share of the same 3%. Bump and package resistance are outside the analysis, which starts from
ideal sources at the feed points.


Macros
======

=====================  =====  ================  ==============================================  ================
Macro                  Count  Size              Instances                                       Power assumed
=====================  =====  ================  ==============================================  ================
``fakeram_256x128``    8      16.72 x 84.0 um   ``u_data_array.way[0..7].u_ram.u_macro``        3.0 mW each
``fakeram7_64x256``    2      33.25 x 46.8 um   ``u_tag_ctrl.u_main_tag.u_macro``,              2.0 mW each
                                                ``u_tag_ctrl.u_dup_tag.u_macro``
=====================  =====  ================  ==============================================  ================

Both are the ASAP7 kit's fakerams, with every pin on the left edge on M4. Their Liberty views
are typical only, so every corner times them with a derate of 0.90 early and 1.10 late on their
cell delays, on top of the 5% derate of the rest. Every timing figure of a path through a macro
is therefore an estimate. The power assumed is the requirement's 3.0 mW for a data macro and
2.0 mW for a tag macro when accessed every cycle. The Liberty clock-pin energy gives a data
macro 2.15 mW at 800 MHz, so sign-off adds 0.85 mW to each. A tag macro's Liberty figure is
already above 2.0 mW, so nothing is added.

The kit has no layout of the fakerams. In the GDS their two cells are empty, and DRC and LVS took
them as black boxes with the pins of their LEF. At chip assembly the real SRAM layouts replace
these two cells by name. A real macro must keep the LEF's size, pins and M4 supply stripes, or
the block's layout checks must be run again. Its timing, power and input hold must also be
checked against the block, since the macro inputs meet their 50 ps hold through a clock lead of
at least 45 ps at FF.


Views
=====

``make delivery RUN=NN`` builds the hand-off folder ``build/latina_lsu/delivery`` from the
committed design, and ``make delivery GRADE=1ghz RUN=NN`` builds the 1 GHz grade's folder
``build/latina_lsu_1ghz/delivery``. Each takes the views and the GDS of its grade's layout after
the ECO round, draws the IR maps from the sign-off runs of the power virus and of the sustained
workload, which ``make signoff`` makes, and writes ``manifest.json`` with each file's size and
SHA-256, the commit (marked ``-dirty`` for a changed tree), the run and the verdict of each
sign-off run. It stops if either sign-off run read another layout than the one handed off. Both
folders hold the files below, under the same names.

=================================================  ===========================================================================
File                                               Contents
=================================================  ===========================================================================
``latina_lsu.gds``                                 layout after the ECO round, merged from the DEF with the kit's cell layouts
``latina_lsu.lef``                                 abstract with outline, signal pins, M9 supply pins and obstructions
``latina_lsu_SS.lib``, ``_TT``, ``_FF``            timing models at 0.63 V and 100 C, 0.70 V and 25 C, 0.77 V and 0 C
``latina_lsu.v``                                   flat netlist with the scan chains, without fillers and well taps
``latina_lsu_SS.spef``, ``_TT``, ``_FF``           parasitics extracted from the routed layout
``latina_lsu_func.sdc``, ``_shift``, ``_capture``  constraints of each mode as signed off, with the port budgets resolved
``latina_lsu_pins.txt``                            pin order
``latina_lsu_scan.def``                            scan chain order (DEF SCANCHAINS), traced along the netlist's scan inputs
``ir_maps/``                                       static IR-drop maps of VDD and VSS for both workloads
``manifest.json``                                  files, sizes, SHA-256, commit, run and sign-off verdicts
=================================================  ===========================================================================

``make check-delivery`` (with ``GRADE=1ghz`` for the faster grade) reads every view back in the
tool that consumes it. The LEF is read by OpenROAD and the Liberty models by the timer. Each
mode's constraints and each SPEF file are read against the linked netlist, and any object not
found fails. The GDS must have the top cell ``latina_lsu``, the ten macros and as many standard
cells of each master as the netlist. The pin order must list every netlist port once, on the
edge, layer and place of its pin in the abstract. The chain order is read by OpenROAD's DEF
reader with the netlist, and each chain must follow the netlist's SI connections from its
``scan_in`` pin to its ``scan_out`` pin, hold every scan flop once and have the length of the
chain record of the clock tree stage (``cts/scan_chains.json`` in the build). ``make
check-delivery-bad`` shows the check failing on a pin order with a port listed twice and one
missing, on constraints that name a port the netlist lacks, and on a chain order with two flops
swapped and one dropped.

A few things about the views are easy to miss.

* One set of extraction rules serves every corner, so the three SPEF files carry the same
  parasitics (133.4 pF of wire capacitance each, run 12). The corners differ in their cells only.
* The Liberty models were written by the router's timing-model writer from the database after
  the ECO round, one session per corner with that corner's own extracted parasitics, from the
  functional constraints without their drivers. They describe the functional mode only, with
  ``test_mode`` at 0, and have no ``scan_clk`` arcs. Shift and capture are timed flat, with the
  netlist, the SPEF and the constraints of those modes.
* ``ctrl_clk`` is made inside the block, so the models write every ``cfg_`` arc against ``clk``.
  The chip times ``cfg_`` with a multicycle of two ``clk`` periods for setup and one for hold,
  which matches a bus master on the same ``ctrl_clk`` edges.
* Unread inputs (``ld_addr[2:0]``, ``st_addr[2:0]``, ``cfg_awaddr[1:0]``, ``cfg_araddr[1:0]``,
  ``cfg_wdata[30:16]``), ``test_mode`` and the constant outputs ``cfg_bresp`` and ``cfg_rresp``
  have no arcs. The resets have setup arcs against ``clk`` in the models, but at chip level they
  are asynchronous inputs bounded by their maximum delay.
* The mode constraints fix each port budget against the clock pin of one register at the mean
  latency, so they fit flat timing of the block's netlist and not the Liberty model.
* The layout checks ran as sign-off runs them on ASAP7. The DRC deck judged one draw of 98 of
  the die's 486 windows (run 12), and LVS traced the metal to the cells' pins without extracting
  devices, because the kit has no LVS deck.


The 1 GHz grade
===============

The 1 GHz grade (level ``latina_lsu_1ghz``) is the same block built for a 1.0 ns core clock,
for the chip's faster bin. It drops into the place of the 800 MHz block, with no change to the
chip's floorplan, grid or bumps. Its RTL and its behaviour at the ports in clock cycles are those
of the 800 MHz grade. Only the implementation differs, from synthesis at 1.0 ns through
placement and the clock tree to the routed layout. ``make GRADE=1ghz`` builds it in
``build/latina_lsu_1ghz``, and the released layout is that of run 11, which signed off with
``SIGNOFF PASS``.

What stays the same
-------------------

The two grades were compared view by view and on their routed layouts. Everything that the chip
sees of the block's frame is the same.

=====================  ======================================================================================
Item                   Found in both grades
=====================  ======================================================================================
outline                the same die area, rows and routing tracks in the layouts, so the sizes under
                       `Outline and pins`_ hold
abstract               byte-identical ``latina_lsu.lef``, so every pin shape, the M9 supply pins and the
                       obstructions are unchanged
pin order              byte-identical ``latina_lsu_pins.txt``, so the edges, layers, spans and pitches under
                       `Outline and pins`_ hold
macros                 the ten macros at the same places and in the same orientations
power grid             the same supply wiring in the layouts, strap for strap and via for via, and the same
                       15 bumps with 72 VDD and 63 VSS feed points in the IR analysis
layers                 signals on M1 to M7, with M8 and M9 for power only
RTL                    the same source files, read by both grades' sign-off runs
cycle behaviour        a load hit in 4 cycles, one load and one snoop per cycle (run 11)
scan                   16 chains with the same lengths and ``scan_out`` polarity, see `Test at 1 GHz`_
=====================  ======================================================================================

Resets, modes, the ``ctrl_clk`` scheme and the test sequence work as described for the 800 MHz
grade, counted in cycles of the faster clock. ``rst_n`` must thus stay low for 4 ns and
``ctrl_rst_n`` for 8 ns.

Clocks at 1 GHz
---------------

``clk`` runs at 1.0 ns. ``ctrl_clk`` still passes every other ``clk`` pulse, so it runs at
2.0 ns, and ``scan_clk`` stays at 10 ns. Uncertainty is 38 ps for setup and 8 ps for hold, as in
the 800 MHz grade, because jitter does not shrink with the period. The chip drives ``clk`` and
``scan_clk`` like a ``BUFx8_ASAP7_75t_R``. The grade's ``clk`` pin is 2.62 fF at SS (run 11).

=================  ========  =========================  ==========================  ===================  ================
Clock              Period    Mean register latency      Model clock-tree arcs,      Register latency     Port-register
                             SS / TT / FF               earliest to latest, SS      spread at SS         skew at SS
=================  ========  =========================  ==========================  ===================  ================
clk                1.0 ns    379.1 / 281.8 / 226.9 ps   204 to 431 ps               332.1 to 433.6 ps    27.7 ps (limit 50)
ctrl_clk           2.0 ns    372.8 / 275.1 / 220.0 ps   (inside the clk arcs)       332.1 to 405.1 ps    5.2 ps (limit 100)
scan_clk (shift)   10 ns     406.1 / 296.7 / 234.9 ps   none                        not reported         27.6 ps (limit 500)
=================  ========  =========================  ==========================  ===================  ================

All figures are of run 11 and are taken as for the 800 MHz table. The clock-tree arcs of the
other models are 159 to 322 ps at TT and 134 to 260 ps at FF. Sign-off measured a clock skew of
39.9 ps and a clock slew of at most 40.4 ps at TT. The macros' clock pins lead the registers that
drive them by 116 to 124 ps at SS and by 56 to 70 ps at FF, above the 45 ps that their input hold
needs at FF.

Note that the mean latency of ``clk`` differs from the 800 MHz grade's. The chip balances its
tree against the block's registers, so the arrival it asks for at the ``clk`` pin must be set
again for the grade, or the neighbours' budgets shift by the difference.

Budgets at 1 GHz
----------------

The grade was signed off with the budgets below in ``func`` and ``capture``. Each budget is the
same share of its period as in the 800 MHz grade, because the neighbours run on the same clock
and speed up with it. The budgets count from the mean clock arrival at the block's registers in
the same way, every port has an external delay of 0 for hold, and the drivers and loads are
those of the 800 MHz table.

===================================================================  ====  ==========  ===========  ==========================
Ports                                                                Dir   Clock       Budget       Share of the period
===================================================================  ====  ==========  ===========  ==========================
``ld_``, ``st_``, ``rob_`` (west)                                    in    clk         400 ps       40%
``ld_ready``, ``st_ready`` (west)                                    out   clk         400 ps       40%
``ldr_``, ``ord_`` (east)                                            out   clk         500 ps       50%
``l2_``, ``snp_`` (north)                                            in    clk         448 ps       44.8%
``l2_``, ``snp_`` (north)                                            out   clk         448 ps       44.8%
``cfg_`` (south)                                                     in    ctrl_clk    900 ps       45% of ``ctrl_clk``
``cfg_`` (south)                                                     out   ctrl_clk    900 ps       45% of ``ctrl_clk``
``ctrl_clk_phase``, ``test_mode``, ``scan_en``, ``scan_in`` (south)  in    clk         500 ps       50%
``scan_out`` (south)                                                 out   clk         500 ps       50%
other ports in ``shift``                                             both  scan_clk    5,000 ps     50% of ``scan_clk``
``clk``, ``scan_clk``                                                in    (clocks)    none
``rst_n``, ``ctrl_rst_n``                                            in    none        1,000 ps     one core period, as a
                                                                                                    maximum delay
===================================================================  ====  ==========  ===========  ==========================

The table below reads the grade's SS Liberty model in the same way as the 800 MHz table, with the
same formulas. It was computed with ``python3 scripts/check_delivery.py boundary FOLDER --signoff
RUN --limits signoff/latina_lsu_1ghz.limits.toml`` on the grade's netlist, functional constraints
and SS model. A setup below zero means that the port's edge may reach the pin after the ``clk``
edge.

Run 11, SS, L = 379.1 ps for ``clk`` and 372.8 ps for ``ctrl_clk``:

============================================  ====  ========  ======  ======================  ===============  ===========  ========
Ports                                         Dir   Period    Budget  Worst port              Setup or output  Left         Margin
============================================  ====  ========  ======  ======================  ===============  ===========  ========
``ld_``, ``st_``, ``rob_``                    in    1,000 ps  400     ``rob_flush_age[1]``    133 ps           450 ps       50 ps
``ld_ready``, ``st_ready``                    out   1,000 ps  400     ``ld_ready``            666 ps           675 ps       275 ps
``ldr_``, ``ord_``                            out   1,000 ps  500     ``ldr_age[6]``          729 ps           613 ps       113 ps
``l2_``, ``snp_``                             in    1,000 ps  448     ``l2_fill_valid``       41 ps            542 ps       94 ps
``l2_``, ``snp_``                             out   1,000 ps  448     ``l2_wb_addr[11]``      757 ps           584 ps       136 ps
``cfg_``                                      in    2,000 ps  900     ``cfg_araddr[9]``       291 ps           1,298 ps     398 ps
``cfg_``                                      out   2,000 ps  900     ``cfg_rdata[11]``       615 ps           1,720 ps     820 ps
``ctrl_clk_phase``, ``scan_en``, ``scan_in``  in    1,000 ps  500     ``scan_en``             -9 ps            592 ps       92 ps
``scan_out``                                  out   1,000 ps  500     ``scan_out[8]``         669 ps           672 ps       172 ps
============================================  ====  ========  ======  ======================  ===============  ===========  ========

For example, ``rob_flush_age[1]`` needs 132.6 ps of setup at the pin, so a west neighbour has
1,000 - 38 - 132.6 - 379.1 = 450.3 ps, which is 50.3 ps more than its 400 ps budget. Sign-off
left 421.0 ps there (the budget and 21.0 ps of slack on the grade's worst setup path). The west
inputs keep the least reserve of any group in this grade, and as at 800 MHz the chip should hold
each neighbour to its budget and treat the margin as reserve.

Power and IR drop at 1 GHz
--------------------------

Power is sign-off's, at TT and 1 GHz, with the activity of the testbench over 1,999 ns of each
workload, about 2,000 cycles as at 800 MHz (run 11, an estimate because of the macros):

==================  ========  ========  =======  ==========  =============  ==========
Workload            Total     Macros    Clock    Registers   Combinational  64 copies
==================  ========  ========  =======  ==========  =============  ==========
power virus         60.48 mW  39.54 mW  4.12 mW  8.39 mW     8.43 mW        3.87 W
sustained           50.43 mW  36.94 mW  4.12 mW  6.64 mW     2.73 mW        3.23 W
==================  ========  ========  =======  ==========  =============  ==========

The macros are counted at 3.75 mW for a data macro and 2.5 mW for a tag macro when accessed
every cycle, the 800 MHz figures scaled with the clock. The Liberty clock-pin energy gives a data
macro 2.69 mW at 1 GHz, so sign-off adds 1.06 mW to each, and nothing to a tag macro.

The IR limit is the same 3% of 0.7 V per rail, taken at 1.25 times the grade's virus power.
The drops of run 11, scaled in the same way, use less than half of it:

==================  ==================  =====================  ==================  =====================
Workload            VDD drop            VDD at 1.25 times      VSS drop            VSS at 1.25 times
==================  ==================  =====================  ==================  =====================
power virus         7.11 mV (1.02%)     8.89 mV (1.27%)        6.06 mV (0.87%)     7.58 mV (1.08%)
sustained           6.58 mV (0.94%)     8.23 mV (1.18%)        4.30 mV (0.61%)     5.37 mV (0.77%)
==================  ==================  =====================  ==================  =====================

Under the power virus the worst points lie where the 800 MHz grade has them, at the clock leaf in
the second macro channel for VDD and at the tag macros' clock trunk for VSS. Under the sustained
workload the worst VSS point moves to the duplicate tag macro, at (134.3, 148.5) um. The bumps and
the grid are those of the 800 MHz grade, so all that `Power`_ says about them and about the chip's
grid holds for this grade. The IR maps of both workloads are in the grade's hand-off folder.

Test at 1 GHz
-------------

==========================  =====  =================  ===============
Chains (run 11)             Flops  scan_out shows     Lockup latches
==========================  =====  =================  ===============
0 to 5                      620    scan_in            1 each
6                           620    scan_in            none
7 to 9, 11 to 15            619    scan_in inverted   none
10                          619    scan_in inverted   1
==========================  =====  =================  ===============

That is again 9,911 flops, but 7 lockup latches. The chains have the same count, lengths, ports
and polarity as at 800 MHz. They are stitched on the grade's placement, however, so each chain
holds other flops in another order, and chain 6 has no flop on the ``ctrl_clk`` branch and needs
no lockup latch. Patterns must therefore be generated from the grade's netlist and its
``latina_lsu_scan.def``. Shift still takes 620 pulses of ``scan_clk`` at up to 100 MHz, and
capture runs ``clk`` at 1.0 ns.

Views of the grade
------------------

The grade's views are written in the same way as the 800 MHz views, from the grade's layout after
the ECO round and from its functional constraints at 1.0 ns. The models describe the functional
mode only, write the ``cfg_`` arcs against ``clk`` and have no arcs for the same unread inputs
and constant outputs. At chip level ``cfg_`` is timed with a multicycle of two ``clk`` periods
(2.0 ns) for setup and one for hold. The SS model states a minimum period of 959 ps (run 11),
41 ps inside the clock. The three SPEF files carry 138.1 pF of wire capacitance each (run 11),
and the mode constraints hold the budgets above and a maximum delay of 1,000 ps on both resets.
The layout checks ran as for the 800 MHz grade, with DRC judged on one draw of 98 of the 486
windows (run 11).

The netlist is the grade's own. Synthesis at 1.0 ns took faster cells where they paid, and
placement, the clock tree and the repairs followed from it. After the ECO round the grade has
62,993 cells, 7.21% of them SLVT (run 11). Instances, nets and the scan order therefore differ
between the grades. The netlist, SPEF, Liberty models, constraints, chain order and GDS of one
grade are not interchangeable with the other's, and only the abstract and the pin order can be
shared. Both grades' files carry the same names (the cell and module ``latina_lsu``, the
libraries ``latina_lsu_SS``, ``_TT`` and ``_FF``), so the file names do not tell the grades
apart. All views must come from one grade's hand-off folder, whose ``manifest.json`` names that
grade's sign-off runs and whose constraints create ``clk`` with its period.


Known weaknesses and open items
===============================

None of these is covered by a sign-off check.

* A favoured atomic whose fill is held does not overtake an older atomic that has not executed.
* Two mutants of the main draw survive: a tag parity error while a scrub is pending, which no
  port can cause, and ``l2_fill_ready`` for the first beat of a sent miss during an open tag
  update, which the interface document does not time. Four survive in the control draw.
* The bench checks the causes of ordering replays loosely, and checks that the oldest of
  several flags is reported only in one directed case.
* Run 12 has 2,963 hold buffers. Counted by cause (run 13), 1,121 pad input ports against
  registers clocked after the mean arrival, 699 serve shift and none a macro input.
* The Liberty models are for the functional mode and write the ``cfg_`` arcs against ``clk``,
  and the root clock multiplexer is not glitch-free.
* The views of both grades carry the same file, cell and library names, so a view taken from
  the wrong grade's folder is caught only where it fails to match the netlist. A Liberty model
  or the mode constraints of the other grade would be read without complaint.
* Of the 1 GHz grade's 2,303 hold buffers (run 11), 1,070 pad input ports and 482 serve shift
  (run 13).
* The bump row at y = 175 um lies beyond the die's top edge and is left out of the IR sources,
  which is pessimistic.
