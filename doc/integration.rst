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
Edge   Layer  Pins  Interfaces in pin order                                Span (run 16)           Neighbour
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
(``capture``) modes. Each budget is an external delay counted from the clock arrival at a
reference register, the block's register nearest the mean latency, so it assumes that the chip
clocks the neighbour's registers at the same time as that register. Every port also has an external delay of 0 for hold. Clock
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

The table below reads the functional SS model with its context file (see `Timing models`_). For
each port group it gives the worst setup at the pin (inputs) or the worst clock-to-output
(outputs), both counted from the ``clk`` pin, and the external delay that is left for the
neighbour. That is the period less 38 ps of uncertainty and less the model's figure, corrected by
the clock's arrival at the reference register that the functional constraints count the budgets
from. The neighbour launches late and captures early, so inputs take the late arrival R(late)
and outputs the early one R(early)::

    left for an input  = period - 38 ps - setup            - R(late)
    left for an output = period - 38 ps - clock-to-output  + R(early)

The ``cfg_`` ports count the 2,500 ps period of ``ctrl_clk`` and its own reference register,
because the context file times them over two ``clk`` periods. For example, ``st_age[1]`` needs
298.0 ps of setup at the pin, so a west neighbour has 1,250 - 38 - 298.0 - 411.8 = 502.2 ps,
which is 2.2 ps more than its 500 ps budget. Sign-off left 523.6 ps there (the budget and
23.6 ps of slack on the worst setup path of run 16), so the model is 21.4 ps on the safe side.

Run 16, SS. ``clk`` reaches its reference register ``u_load_queue.g_fields[1].age_r[3]`` at
349.1 ps early and 411.8 ps late, and ``ctrl_clk`` reaches ``u_config.cfg_rdata[2]`` at 347.9 and
409.3 ps:

============================================  ====  ========  ======  ======================  ===============  ===========  ========
Ports                                         Dir   Period    Budget  Worst port              Setup or output  Left         Margin
============================================  ====  ========  ======  ======================  ===============  ===========  ========
``ld_``, ``st_``, ``rob_``                    in    1,250 ps  500     ``st_age[1]``           298 ps           502 ps       2 ps
``ld_ready``, ``st_ready``                    out   1,250 ps  500     ``st_ready``            767 ps           794 ps       294 ps
``ldr_``, ``ord_``                            out   1,250 ps  625     ``ord_valid``           838 ps           723 ps       98 ps
``l2_``, ``snp_``                             in    1,250 ps  560     ``l2_fill_beat[1]``     162 ps           638 ps       78 ps
``l2_``, ``snp_``                             out   1,250 ps  560     ``l2_wb_addr[15]``      904 ps           657 ps       97 ps
``cfg_``                                      in    2,500 ps  1,125   ``cfg_araddr[2]``       320 ps           1,733 ps     608 ps
``cfg_``                                      out   2,500 ps  1,125   ``cfg_rdata[15]``       667 ps           2,143 ps     1,018 ps
``ctrl_clk_phase``, ``scan_en``, ``scan_in``  in    1,250 ps  625     ``scan_en``             90 ps            710 ps       85 ps
``scan_out``                                  out   1,250 ps  625     ``scan_out[9]``         760 ps           801 ps       176 ps
============================================  ====  ========  ======  ======================  ===============  ===========  ========

The figures were computed with ``make delivery-boundary`` on the hand-off folder. It reads the
netlist's ports, wraps the SS model in a netlist that passes every port through, brings the
propagated ``clk`` to its pin, reads the context file and the drivers and loads of the functional
constraints, sets every external delay to 0 and reads each port's slack in the timer (``sta``).
The arrivals at the reference registers come from flat timing of the hand-off netlist and SS
SPEF with the functional clocks and derates. The chip should hold each neighbour to its budget
and treat the margin as reserve.


Timing models
=============

Each grade comes with a Liberty model of the block for every mode group and corner. The cell is
``latina_lsu`` in every model, so either grade drops into the same place, while the grade, mode
group and corner stand in the file and library names. Each file holds one library of its own
name.

=======  ==========  ======  ======================================  ======================================
Grade    Mode group  Corner  File                                    Library
=======  ==========  ======  ======================================  ======================================
800 MHz  func        SS      ``latina_lsu_800mhz_func_SS.lib``       ``latina_lsu_800mhz_func_SS``
800 MHz  func        TT      ``latina_lsu_800mhz_func_TT.lib``       ``latina_lsu_800mhz_func_TT``
800 MHz  func        FF      ``latina_lsu_800mhz_func_FF.lib``       ``latina_lsu_800mhz_func_FF``
800 MHz  shift       SS      ``latina_lsu_800mhz_shift_SS.lib``      ``latina_lsu_800mhz_shift_SS``
800 MHz  shift       TT      ``latina_lsu_800mhz_shift_TT.lib``      ``latina_lsu_800mhz_shift_TT``
800 MHz  shift       FF      ``latina_lsu_800mhz_shift_FF.lib``      ``latina_lsu_800mhz_shift_FF``
800 MHz  capture     SS      ``latina_lsu_800mhz_capture_SS.lib``    ``latina_lsu_800mhz_capture_SS``
800 MHz  capture     TT      ``latina_lsu_800mhz_capture_TT.lib``    ``latina_lsu_800mhz_capture_TT``
800 MHz  capture     FF      ``latina_lsu_800mhz_capture_FF.lib``    ``latina_lsu_800mhz_capture_FF``
1 GHz    func        SS      ``latina_lsu_1ghz_func_SS.lib``         ``latina_lsu_1ghz_func_SS``
1 GHz    func        TT      ``latina_lsu_1ghz_func_TT.lib``         ``latina_lsu_1ghz_func_TT``
1 GHz    func        FF      ``latina_lsu_1ghz_func_FF.lib``         ``latina_lsu_1ghz_func_FF``
1 GHz    shift       SS      ``latina_lsu_1ghz_shift_SS.lib``        ``latina_lsu_1ghz_shift_SS``
1 GHz    shift       TT      ``latina_lsu_1ghz_shift_TT.lib``        ``latina_lsu_1ghz_shift_TT``
1 GHz    shift       FF      ``latina_lsu_1ghz_shift_FF.lib``        ``latina_lsu_1ghz_shift_FF``
1 GHz    capture     SS      ``latina_lsu_1ghz_capture_SS.lib``      ``latina_lsu_1ghz_capture_SS``
1 GHz    capture     TT      ``latina_lsu_1ghz_capture_TT.lib``      ``latina_lsu_1ghz_capture_TT``
1 GHz    capture     FF      ``latina_lsu_1ghz_capture_FF.lib``      ``latina_lsu_1ghz_capture_FF``
=======  ==========  ======  ======================================  ======================================

The mode groups differ in their clock and in the two test inputs:

============  ============  ==============================================================================
Mode group    Clock         Arcs
============  ============  ==============================================================================
``func``      ``clk``       every timed port, ``scan_en`` included, with ``test_mode`` held at 0
``capture``   ``clk``       every timed port at speed, with ``test_mode`` at 1 and ``scan_en`` at 0, and
                            no arc on either
``shift``     ``scan_clk``  every timed port at the shift rate, ``scan_in`` and ``scan_out`` included, with
                            ``test_mode`` and ``scan_en`` at 1 and no arc on either
============  ============  ==============================================================================

``capture`` differs from ``func`` only in the two test inputs. It still needs a model of its own,
because ``scan_en`` is timed in ``func`` and held in ``capture``. The models are written from the
layout after the ECO round, one mode and corner in each session of the timer, from the signed-off
constraints of the mode without their driving cells.

``scan_en`` and ``test_mode`` stay constant in the test-mode models, exactly as in the signed-off
constraints of those modes. They select the root clock through a multiplexer that is not
glitch-free (see `Clocks`_), so the chip must change them only while ``clk`` and ``scan_clk``
are both low. This is the switching rule. ``scan_en``'s timed arcs are in the ``func`` model,
where its tree is timed at the core clock.

What the arcs carry
-------------------

The setup and hold arcs carry the block's on-chip variation and no clock uncertainty, which the
chip adds. They are written with the block's derates widened by one point (0.94 and 1.06, and
0.89 and 1.11 on the macros), because the router's timer, which writes the models, and the
sign-off timer differ by up to half a percent on a path. The clock-to-output arcs are written
without derates, because one arc serves both the latest and the earliest analysis, and the
context file gives them 1.06 late and 0.94 early.

The reset arcs of ``rst_n`` and ``ctrl_rst_n`` hold the delay from the pin to the first
synchronizer stage with its setup time, and no clock latency. They have no hold arc.

Context files
-------------

A context file per grade and mode group goes with the models into chip-level timing. It is read
after the models are linked and the chip's clocks are defined, and it acts on every
``latina_lsu`` instance:

=============================================  ==============================================
File                                           Models it takes
=============================================  ==============================================
``latina_lsu_800mhz_func_context.sdc``         ``latina_lsu_800mhz_func_SS``, ``_TT``, ``_FF``
``latina_lsu_800mhz_shift_context.sdc``        ``latina_lsu_800mhz_shift_SS``, ``_TT``, ``_FF``
``latina_lsu_800mhz_capture_context.sdc``      ``latina_lsu_800mhz_capture_SS``, ``_TT``, ``_FF``
``latina_lsu_1ghz_func_context.sdc``           ``latina_lsu_1ghz_func_SS``, ``_TT``, ``_FF``
``latina_lsu_1ghz_shift_context.sdc``          ``latina_lsu_1ghz_shift_SS``, ``_TT``, ``_FF``
``latina_lsu_1ghz_capture_context.sdc``        ``latina_lsu_1ghz_capture_SS``, ``_TT``, ``_FF``
=============================================  ==============================================

Each file does the following.

* It stops the timer with an error unless every ``latina_lsu`` instance and every library named
  ``latina_lsu*`` that is loaded belongs to its own grade and mode group.
* It sets the derates of the instances to 0.94 and 1.06 on their delay arcs and 1.0 on their
  checks, in place of the chip's own.
* It holds ``test_mode`` and ``scan_en`` at the mode's values by case analysis (``func``:
  ``test_mode`` 0 and ``scan_en`` timed; ``capture``: 1 and 0; ``shift``: 1 and 1). The values
  may change only under the switching rule above.
* In ``func`` and ``capture`` it puts a multicycle of 2 for setup and 1 for hold on every
  ``cfg_`` pin that has an arc in the model. The model writes these arcs against ``clk``, while
  the configuration registers run on ``ctrl_clk``, which passes every other ``clk`` pulse. In
  ``shift`` the ``cfg_`` arcs are on ``scan_clk`` and take no multicycle.
* It bounds both resets to one core period (1,250 ps at 800 MHz, 1,000 ps at 1 GHz) from the
  chip's source to the first synchronizer stage, as a maximum delay without clock latency, and
  removes their hold check. The model's reset arc holds the block's share of that path, so the
  chip must not add another bound on top of it.

For example, a chip that takes the 800 MHz grade in its functional mode at SS links
``latina_lsu_800mhz_func_SS.lib``, creates ``clk`` at the block's ``clk`` pin as a propagated
clock and reads ``latina_lsu_800mhz_func_context.sdc``. Linking ``latina_lsu_1ghz_func_SS.lib``
instead stops the timer in the context file. Note that the chip must propagate its clock to the
block's pin. With an ideal clock the model's setup figures grow by the missing tree, about
220 ps, which is safe but far from the layout.

Accuracy of the models
----------------------

``make check-models`` (with ``GRADE=1ghz`` for the faster grade) compares each model with flat
timing of the hand-off netlist and SPEF in the same mode and corner. Both sides get the mode's
clock at the ``clk`` or ``scan_clk`` pin, the constraints' driving cells and loads, an external
delay of 0 on that clock at every sampled port, and the same clock uncertainty. The flat side
also reads the block's own mode constraints (generated clock, derates, reset bounds) and the
flat form of the ``cfg_`` multicycle, and the model side reads the context file. The sample holds
the worst port of each port class of the placement report, six more of each class, every
``rob_flush_age`` bit and both resets, 65 ports in each grade. Setup and the latest
clock-to-output are compared at SS and TT, hold and the earliest clock-to-output at TT and FF, in
all three modes. The check also reads back each model's arcs: no arc on an input that the mode
holds constant, and every timed port related to the mode's clock.

The check is one-sided. A model slack above the flat slack fails, and so does a model slack more
than 25 ps below it. The 25 ps bound on pessimism is the sum of the largest difference found
between the two timers on one port path (13.8 ps, ``rob_flush_age[2]`` at 800 MHz, SS) and the
one-point derate margin on the longest port path of about 1 ns. It is 2% of the 800 MHz period.
A port that only one side times fails too, unless the mode holds it constant, it is an unread
input, or the check is a reset's hold, which neither side has. ``make check-models-bad`` shows the
check failing on a copy of the functional SS model whose setup at ``rob_flush_age[2]`` was made
negative, on a copy of the functional TT model whose hold there was made negative, and on a shift
context file whose guard names the other grade.

The results below are from run 17, on the layouts of run 16 (commit ``034865a``, released as 1.2)
rebuilt unchanged. Worst optimism is the most that the model slack stands above the flat slack,
negative when the model is pessimistic at every port, and worst pessimism the most that it stands
below:

=========  ========  ==========================  =====================  =====================
Grade      Mode      Check                       Worst optimism (ps)    Worst pessimism (ps)
=========  ========  ==========================  =====================  =====================
800 MHz    func      setup, SS                   -0.3                   19.6
800 MHz    func      latest clock-to-out, SS     -4.0                   7.1
800 MHz    func      setup, TT                   -0.2                   13.3
800 MHz    func      latest clock-to-out, TT     -3.5                   5.6
800 MHz    func      hold, TT                    -2.4                   12.6
800 MHz    func      earliest clock-to-out, TT   -3.7                   5.7
800 MHz    func      hold, FF                    -1.9                   8.2
800 MHz    func      earliest clock-to-out, FF   -3.0                   4.5
800 MHz    shift     setup, SS                   -0.3                   19.5
800 MHz    shift     latest clock-to-out, SS     -4.4                   7.5
800 MHz    shift     setup, TT                   -0.2                   13.4
800 MHz    shift     latest clock-to-out, TT     -3.7                   5.8
800 MHz    shift     hold, TT                    -2.5                   12.8
800 MHz    shift     earliest clock-to-out, TT   -4.0                   6.0
800 MHz    shift     hold, FF                    -1.9                   8.1
800 MHz    shift     earliest clock-to-out, FF   -3.1                   4.6
800 MHz    capture   setup, SS                   -0.3                   19.6
800 MHz    capture   latest clock-to-out, SS     -4.0                   7.1
800 MHz    capture   setup, TT                   -0.2                   13.3
800 MHz    capture   latest clock-to-out, TT     -3.5                   5.6
800 MHz    capture   hold, TT                    -2.4                   12.6
800 MHz    capture   earliest clock-to-out, TT   -3.7                   5.7
800 MHz    capture   hold, FF                    -1.9                   8.2
800 MHz    capture   earliest clock-to-out, FF   -3.0                   4.5
1 GHz      func      setup, SS                   -0.3                   22.8
1 GHz      func      latest clock-to-out, SS     -3.0                   4.8
1 GHz      func      setup, TT                   -0.2                   15.6
1 GHz      func      latest clock-to-out, TT     -3.0                   4.6
1 GHz      func      hold, TT                    -1.0                   13.4
1 GHz      func      earliest clock-to-out, TT   -3.6                   4.8
1 GHz      func      hold, FF                    -0.8                   10.6
1 GHz      func      earliest clock-to-out, FF   -3.0                   3.9
1 GHz      shift     setup, SS                   -0.3                   22.7
1 GHz      shift     latest clock-to-out, SS     -3.7                   5.5
1 GHz      shift     setup, TT                   -0.2                   15.6
1 GHz      shift     latest clock-to-out, TT     -3.3                   4.9
1 GHz      shift     hold, TT                    -1.2                   13.7
1 GHz      shift     earliest clock-to-out, TT   -3.8                   5.0
1 GHz      shift     hold, FF                    -0.8                   10.7
1 GHz      shift     earliest clock-to-out, FF   -3.0                   3.9
1 GHz      capture   setup, SS                   -0.3                   22.8
1 GHz      capture   latest clock-to-out, SS     -3.0                   4.8
1 GHz      capture   setup, TT                   -0.2                   15.6
1 GHz      capture   latest clock-to-out, TT     -3.0                   4.6
1 GHz      capture   hold, TT                    -1.0                   13.4
1 GHz      capture   earliest clock-to-out, TT   -3.6                   4.8
1 GHz      capture   hold, FF                    -0.8                   10.6
1 GHz      capture   earliest clock-to-out, FF   -3.0                   3.9
=========  ========  ==========================  =====================  =====================

The SS and FF rows are the same as in run 16's check. The worst pessimism is at
``rob_flush_age[2]`` at 800 MHz and at ``cfg_araddr[8]`` at 1 GHz, both in setup at SS. No TT
model is optimistic. At TT the worst pessimism is 13.4 ps at 800 MHz (setup at
``rob_flush_age[2]``, shift) and 15.6 ps at 1 GHz (setup at ``cfg_araddr[8]``). Hold is more
pessimistic at TT than at FF, up to 13.7 ps at ``snp_req_addr[12]`` (1 GHz, shift), because both
terms of the bound grow with the delays. The least margin against optimism, 0.3 ps at SS and
0.2 ps at TT, is at the reset arcs of ``rst_n`` and ``ctrl_rst_n``, whose paths are short.

The same 25 ps bound holds at TT. The models carry the same derates and the same one-point
margin at every corner, so both terms of the bound shrink with the delays, which are about a
quarter shorter at TT than at SS (mean clock latency 280.4 against 379.3 ps). Run 17 split each
sampled port's pessimism in the functional mode into the derate margin and the rest, by timing
the layouts flat once more with the model's widened derates. The largest sum at TT is 15.7 ps
(1 GHz). At SS the rest reaches 14.1 ps at ``cfg_araddr[8]`` (1 GHz), a little above the 13.8 ps
that the bound was built from, while the sum stays at 22.8 ps.

The west ports against sign-off
-------------------------------

Release 1.1's notes found the SS model of run 12's layout leaving a west neighbour 570 ps at
``rob_flush_age[2]``, where sign-off left 554 ps (800 MHz), and 450.3 against 421.0 ps at
``rob_flush_age[1]`` on run 11's layout (1 GHz). The model was not the cause: it is pessimistic
on that path. The notes counted the neighbour's time from the mean latency L, while sign-off
counts the budget from the late, derated clock arrival at a reference register near the mean.
The table follows the path term by term, each figure from the timer at SS with the signed-off
derates and uncertainty and the constraints' driving cells:

==============================================================  ============  ============
Step                                                            800 MHz (ps)  1 GHz (ps)
==============================================================  ============  ============
Sign-off: budget and slack                                      554.1         421.0
Parasitics: the hand-off SPEF in place of sign-off's own        -4.9          -3.7
Flat timing of the hand-off netlist and SPEF                    549.2         417.3
Late derate on the clock path of the reference register         +20.6         +19.6
Reference register above the mean latency (nominal)             +13.0         +13.0
Flat timing, counted from L                                     582.8         450.0
Release 1.1 model in place of flat timing                       -13.8         -0.3
Driving cells without derates in the notes' figures             +0.9          +0.6
Release 1.1 notes                                               569.9         450.3
==============================================================  ============  ============

The reference registers of this account are ``u_store_queue.g_fields[2].data_r[62]`` (431.8 ps
late and 411.3 ps nominal, against L = 398.3 ps) and ``u_miss_unit.entry[2].victim_tag[21]``
(411.7 and 392.1 ps, against L = 379.1 ps), those of sign-off's own runs. Counted in the same
way, the models that run 14 wrote of those layouts leave 526.2 ps (800 MHz) and 409.3 ps (1 GHz)
at these ports, 27.9 and 11.7 ps less than sign-off.

The model check, run on release 1.1's way of writing the models, found three ways in which they
were optimistic, and each is removed:

* The clock-to-output arcs carry no derates, and release 1.1 gave the chip none for them. The
  latest clock-to-output was read up to 42 ps early (``l2_fill_ready``, SS) and the earliest up
  to 21 ps late (FF). The context files now give these arcs their derates.
* The reset arcs were written against the clock latency of the first synchronizer stage, which
  made them 361 ps (``rst_n``) and 348 ps (``ctrl_rst_n``) optimistic against a bound taken
  without clock latency. The model is now written a second time with an ideal clock at those two
  stages, and only the two reset pins are taken from it.
* The router's timer reads some paths shorter than the sign-off timer, up to 0.9 ps at setup
  (``scan_in``) and 0.4 ps at hold (``rob_flush_age[2]``, FF). The one-point derate margin
  covers this.

The drivers were not a cause. The models come out byte for byte the same whether the constraints
keep the driving cells or drop them, because the arcs are tables over the input slew.


Clocks
======

``clk`` is the core clock, 800 MHz (1.25 ns). It enters on the south edge and drives one tree
for the whole block. The chip drives it like a ``BUFx8_ASAP7_75t_R`` would, into a pin of
2.53 fF at SS (run 16). Note that the block's registers see ``clk`` well after the pin, because
the tree inside is deep. The chip's tree must reach the block's ``clk`` pin earlier than the
neighbours' registers by that latency, which is what the budgets assume.

=================  =========================  ==========================  ===================  ================
Clock              Mean register latency      Model clock-tree arcs,      Register latency     Port-register
                   SS / TT / FF               earliest to latest, SS      spread at SS         skew at SS
=================  =========================  ==========================  ===================  ================
clk                379.3 / 280.4 / 224.8 ps   198 to 445 ps               338.4 to 441.9 ps    35.9 ps (limit 62.5)
ctrl_clk           382.8 / 282.2 / 225.4 ps   (inside the clk arcs)       342.6 to 409.6 ps    4.9 ps (limit 125)
scan_clk (shift)   402.1 / 293.2 / 231.7 ps   none                        not reported         16.8 ps (limit 500)
=================  =========================  ==========================  ===================  ================

All figures are of run 16. The mean latencies and skews are sign-off's, the spreads come from
the layout report after the ECO round, and the clock-tree arcs are those of the SS functional
model at the smallest clock slew (154 to 332 ps at TT, 129 to 270 ps at FF). The earliest sinks are
the macros' clock pins, which the tree clocks 121 to 128 ps ahead of the registers that drive
them at SS (62 to 68 ps at FF). That SS model states a minimum period of 1,205 ps.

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
Chains (run 16)             Flops  scan_out shows     Lockup latches
==========================  =====  =================  ===============
0 to 6                      620    scan_in            1 each
7, 10                       619    scan_in inverted   1 each
8, 9, 11 to 15              619    scan_in inverted   none
==========================  =====  =================  ===============

That is 9,911 flops and 9 lockup latches. Flops on the ``ctrl_clk`` branch stand first in their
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
each workload (run 16, an estimate because of the macros):

==================  ========  ========  =======  ==========  =============  ==========
Workload            Total     Macros    Clock    Registers   Combinational  64 copies
==================  ========  ========  =======  ==========  =============  ==========
power virus         48.55 mW  31.42 mW  3.20 mW  6.75 mW     7.18 mW        3.11 W
sustained           40.40 mW  29.80 mW  3.20 mW  5.31 mW     2.09 mW        2.59 W
==================  ========  ========  =======  ==========  =============  ==========

The power virus loads every cycle to alternating sets with a full store queue of partially
matching stores, a snoop every cycle and fills in every freed slot. The sustained workload is a
load hit every cycle.

The limit is 3% of 0.7 V (21 mV) per rail at 1.25 times the power-virus power. A static drop
grows in proportion to the current, so sign-off held the drop at the virus power itself to 2.4%.
Scaled to 1.25 times, the drops of run 16 stand well within the limit.

==================  ==================  =====================  ==================  =====================
Workload            VDD drop            VDD at 1.25 times      VSS drop            VSS at 1.25 times
==================  ==================  =====================  ==================  =====================
power virus         5.64 mV (0.81%)     7.06 mV (1.01%)        4.02 mV (0.57%)     5.03 mV (0.72%)
sustained           5.27 mV (0.75%)     6.59 mV (0.94%)        3.44 mV (0.49%)     4.30 mV (0.61%)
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
SHA-256, the grade, the level, the commit (marked ``-dirty`` for a changed tree), the run and the
verdict of each sign-off run. It stops if either sign-off run read another layout than the one
handed off. The abstract and the pin order are shared by the grades and keep their names. Every
other file carries the grade (``800mhz`` or ``1ghz``), shown as GRADE below.

=========================================================  ===========================================================================
File                                                       Contents
=========================================================  ===========================================================================
``latina_lsu.lef``                                         abstract with outline, signal pins, M9 supply pins and obstructions, the
                                                           same byte for byte in both grades
``latina_lsu_pins.txt``                                    pin order, the same byte for byte in both grades
``latina_lsu_GRADE.gds``                                   layout after the ECO round, merged from the DEF with the kit's cell layouts
``latina_lsu_GRADE_MODE_CORNER.lib``                       timing models, see `Timing models`_ (SS 0.63 V and 100 C, TT 0.70 V and
                                                           25 C, FF 0.77 V and 0 C)
``latina_lsu_GRADE_MODE_context.sdc``                      context file of each mode group for the models
``latina_lsu_GRADE.v``                                     flat netlist with the scan chains, without fillers and well taps
``latina_lsu_GRADE_SS.spef``, ``_TT``, ``_FF``             parasitics extracted from the routed layout
``latina_lsu_GRADE_func.sdc``, ``_shift``, ``_capture``    constraints of each mode as signed off, with the port budgets resolved
``latina_lsu_GRADE_scan.def``                              scan chain order (DEF SCANCHAINS), traced along the netlist's scan inputs
``ir_maps/latina_lsu_GRADE_WORKLOAD_NET.png``              static IR-drop maps of VDD and VSS for both workloads
``manifest.json``                                          files, sizes, SHA-256, grade, level, commit, run and sign-off verdicts
=========================================================  ===========================================================================

``make check-delivery`` (with ``GRADE=1ghz`` for the faster grade) reads every view back in the
tool that consumes it, for the grade that the grade's own configuration names. The LEF is read by
OpenROAD. Every model is read by the timer with its context file in a stand-in for the chip, and
any warning fails, as does a context file that does not stop the timer on the other grade's
library. Each mode's constraints and each SPEF file are read against the linked netlist, and any
object not found fails. The GDS must have the top cell ``latina_lsu``, the ten macros and as many
standard cells of each master as the netlist. The pin order must list every netlist port once, on
the edge, layer and place of its pin in the abstract. The chain order is read by OpenROAD's DEF
reader with the netlist, and each chain must follow the netlist's SI connections from its
``scan_in`` pin to its ``scan_out`` pin, hold every scan flop once and have the length of the
chain record of the clock tree stage (``cts/scan_chains.json`` in the build). A view of the other
grade is refused by its library name, its file name and the manifest's grade, and the abstract
and pin order must match the other grade's folder byte for byte. A Liberty model carries no
period, so the period is not the test. ``make check-delivery-bad`` shows the check failing on a
pin order with a port listed twice and one missing, on constraints that name a port the netlist
lacks, on a chain order with two flops swapped and one dropped, on a model whose library names
the other grade, on a context file without its guard, on files named for the other grade or for
no grade, on a manifest of the other grade, on the other grade's name given with this grade's
configuration, and on another folder whose pin order differs.

A few things about the views are easy to miss.

* One set of extraction rules serves every corner, so the three SPEF files carry the same
  parasitics (137.1 pF of wire capacitance each, run 16). The corners differ in their cells only.
* ``ctrl_clk`` is made inside the block, so the models write every ``cfg_`` arc against ``clk``,
  and the context files put the multicycle of two ``clk`` periods for setup and one for hold on
  them. This matches a bus master on the same ``ctrl_clk`` edges.
* Unread inputs (``ld_addr[2:0]``, ``st_addr[2:0]``, ``cfg_awaddr[1:0]``, ``cfg_araddr[1:0]``,
  ``cfg_wdata[30:16]``) and the constant outputs ``cfg_bresp`` and ``cfg_rresp`` have no arcs,
  and neither have the inputs that a mode holds constant.
* The mode constraints fix each port budget against the clock pin of one reference register, so
  they fit flat timing of the block's netlist and not the Liberty model.
* The layout checks ran as sign-off runs them on ASAP7. The DRC deck judged one draw of 98 of
  the die's 486 windows in each sign-off run, and further draws on the released layout (run 17)
  brought the windows judged to 227 of the 486, and LVS traced the metal to the cells' pins without extracting
  devices, because the kit has no LVS deck.


The 1 GHz grade
===============

The 1 GHz grade (level ``latina_lsu_1ghz``) is the same block built for a 1.0 ns core clock,
for the chip's faster bin. It drops into the place of the 800 MHz block, with no change to the
chip's floorplan, grid or bumps. Its RTL and its behaviour at the ports in clock cycles are those
of the 800 MHz grade. Only the implementation differs, from synthesis at 1.0 ns through
placement and the clock tree to the routed layout. ``make GRADE=1ghz`` builds it in
``build/latina_lsu_1ghz``, and the released layout is that of run 16, which signed off with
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
cycle behaviour        a load hit in 4 cycles, one load and one snoop per cycle (run 16)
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
``scan_clk`` like a ``BUFx8_ASAP7_75t_R``. The grade's ``clk`` pin is 2.62 fF at SS (run 16).

=================  ========  =========================  ==========================  ===================  ================
Clock              Period    Mean register latency      Model clock-tree arcs,      Register latency     Port-register
                             SS / TT / FF               earliest to latest, SS      spread at SS         skew at SS
=================  ========  =========================  ==========================  ===================  ================
clk                1.0 ns    355.1 / 262.5 / 210.9 ps   185 to 417 ps               317.8 to 415.5 ps    37.9 ps (limit 50)
ctrl_clk           2.0 ns    357.1 / 267.0 / 217.1 ps   (inside the clk arcs)       319.2 to 386.4 ps    6.2 ps (limit 100)
scan_clk (shift)   10 ns     385.3 / 279.8 / 220.9 ps   none                        not reported         37.8 ps (limit 500)
=================  ========  =========================  ==========================  ===================  ================

All figures are of run 16 and are taken as for the 800 MHz table. The clock-tree arcs of the
other models are 142 to 314 ps at TT and 118 to 256 ps at FF. Sign-off measured a clock skew of
48.0 ps and a clock slew of at most 35.0 ps at TT. The macros' clock pins lead the registers that
drive them by 104 to 114 ps at SS and by 53 to 62 ps at FF, above the 45 ps that their input hold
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

The table below reads the grade's functional SS model with its context file in the same way as
the 800 MHz table, with the same formulas (``make delivery-boundary GRADE=1ghz``). A setup below
zero means that the port's edge may reach the pin after the ``clk`` edge.

Run 16, SS. ``clk`` reaches its reference register ``u_store_queue.g_fields[3].data_r[6]`` at
327.3 ps early and 384.7 ps late, and ``ctrl_clk`` reaches ``u_config.cfg_rdata[0]`` at 326.4 and
385.7 ps:

============================================  ====  ========  ======  ======================  ===============  ===========  ========
Ports                                         Dir   Period    Budget  Worst port              Setup or output  Left         Margin
============================================  ====  ========  ======  ======================  ===============  ===========  ========
``ld_``, ``st_``, ``rob_``                    in    1,000 ps  400     ``st_age[4]``           142 ps           435 ps       35 ps
``ld_ready``, ``st_ready``                    out   1,000 ps  400     ``st_ready``            667 ps           623 ps       223 ps
``ldr_``, ``ord_``                            out   1,000 ps  500     ``ord_valid``           722 ps           567 ps       67 ps
``l2_``, ``snp_``                             in    1,000 ps  448     ``l2_fill_state[0]``    42 ps            535 ps       87 ps
``l2_``, ``snp_``                             out   1,000 ps  448     ``l2_wb_addr[7]``       773 ps           516 ps       68 ps
``cfg_``                                      in    2,000 ps  900     ``cfg_araddr[9]``       326 ps           1,250 ps     350 ps
``cfg_``                                      out   2,000 ps  900     ``cfg_rdata[14]``       621 ps           1,667 ps     767 ps
``ctrl_clk_phase``, ``scan_en``, ``scan_in``  in    1,000 ps  500     ``scan_en``             33 ps            544 ps       44 ps
``scan_out``                                  out   1,000 ps  500     ``scan_out[5]``         643 ps           646 ps       146 ps
============================================  ====  ========  ======  ======================  ===============  ===========  ========

For example, ``st_age[4]`` needs 141.84 ps of setup at the pin, so a west neighbour has
1,000 - 38 - 141.84 - 384.72 = 435.44 ps, which is 35.4 ps more than its 400 ps budget. Sign-off
left at least 451.0 ps there (the budget and 51.0 ps of slack on the worst setup path from a west
port, at ``st_age[1]``), so the model is at least 15.6 ps on the safe side. The west inputs keep
the least reserve of any group in this grade, and as at 800 MHz the chip should hold each
neighbour to its budget and treat the margin as reserve.

Power and IR drop at 1 GHz
--------------------------

Power is sign-off's, at TT and 1 GHz, with the activity of the testbench over 1,999 ns of each
workload, about 2,000 cycles as at 800 MHz (run 16, an estimate because of the macros):

==================  ========  ========  =======  ==========  =============  ==========
Workload            Total     Macros    Clock    Registers   Combinational  64 copies
==================  ========  ========  =======  ==========  =============  ==========
power virus         60.66 mW  39.65 mW  4.12 mW  8.55 mW     8.34 mW        3.88 W
sustained           50.55 mW  36.93 mW  4.12 mW  6.74 mW     2.76 mW        3.24 W
==================  ========  ========  =======  ==========  =============  ==========

The macros are counted at 3.75 mW for a data macro and 2.5 mW for a tag macro when accessed
every cycle, the 800 MHz figures scaled with the clock. The Liberty clock-pin energy gives a data
macro 2.69 mW at 1 GHz, so sign-off adds 1.06 mW to each, and nothing to a tag macro.

The IR limit is the same 3% of 0.7 V per rail, taken at 1.25 times the grade's virus power.
The drops of run 16, scaled in the same way, use less than half of it:

==================  ==================  =====================  ==================  =====================
Workload            VDD drop            VDD at 1.25 times      VSS drop            VSS at 1.25 times
==================  ==================  =====================  ==================  =====================
power virus         7.21 mV (1.03%)     9.01 mV (1.29%)        6.00 mV (0.86%)     7.49 mV (1.07%)
sustained           6.61 mV (0.94%)     8.26 mV (1.18%)        4.27 mV (0.61%)     5.34 mV (0.76%)
==================  ==================  =====================  ==================  =====================

Under the power virus the worst VSS point lies where the 800 MHz grade has it, at the tag macros'
clock trunk. The worst VDD point is a gate fed by the main tag macro's read data, at
(153.3, 126.6) um, about 6 um from the clock leaf in the second macro channel that is the 800 MHz
grade's worst point. Under the sustained workload the worst VDD point is that clock leaf, and the
worst VSS point moves to the duplicate tag macro, at (134.3, 148.5) um. The bumps and the grid
are those of the 800 MHz grade, so all that `Power`_ says about them and about the chip's grid
holds for this grade. The IR maps of both workloads are in the grade's hand-off folder.

Test at 1 GHz
-------------

==========================  =====  =================  ===============
Chains (run 16)             Flops  scan_out shows     Lockup latches
==========================  =====  =================  ===============
0, 1                        620    scan_in            1 each
2 to 6                      620    scan_in            none
7, 8, 10 to 15              619    scan_in inverted   none
9                           619    scan_in inverted   1
==========================  =====  =================  ===============

That is again 9,911 flops, but 3 lockup latches. The chains have the same count, lengths, ports
and polarity as at 800 MHz. They are stitched on the grade's placement, however, so each chain
holds other flops in another order, and only chains 0, 1 and 9 hold flops on the ``ctrl_clk``
branch and need a lockup latch. Patterns must therefore be generated from the grade's netlist
and its ``latina_lsu_scan.def``. Shift still takes 620 pulses of ``scan_clk`` at up to 100 MHz, and
capture runs ``clk`` at 1.0 ns.

Views of the grade
------------------

The grade's views are written in the same way as the 800 MHz views, from the grade's layout after
the ECO round and from its mode constraints at 1.0 ns, and its models and context files are those
of `Timing models`_ with ``1ghz`` in their names. The three SPEF files carry 140.4 pF of wire
capacitance each (run 16), and the mode constraints hold the budgets above and a maximum delay of
1,000 ps on both resets. The layout checks ran as for the 800 MHz grade, with DRC judged on one
draw of 98 of the 486 windows in each sign-off run, and further draws on the released layout
brought the windows judged to 219 of the 486 (run 17).

The netlist is the grade's own. Synthesis at 1.0 ns took faster cells where they paid, and
placement, the clock tree and the repairs followed from it. After the ECO round the grade has
63,052 cells, 9.85% of them SLVT (run 16). Instances, nets and the scan order therefore differ
between the grades. The netlist, SPEF, Liberty models, constraints, chain order and GDS of one
grade are not interchangeable with the other's, and only the abstract and the pin order are
shared. The cell and module stay ``latina_lsu`` in both grades, so either grade drops into the
same place, but every grade-specific file carries the grade in its name, the models also in
their library names, and ``manifest.json`` names the grade. A context file stops the chip's timer
when a model of the other grade is linked. A model carries no period (the grade's SS model states
a minimum period that fits the 800 MHz clock too), so the names and the context files are what
tell the grades apart.


Known weaknesses and open items
===============================

None of these is covered by a sign-off check.

* The current design is release 1.4, commit ``8487c7a`` (run 22), with the RTL and layouts of
  commit ``f4c3bdc`` (run 21). It mends a fault of the array slot that release 1.3 has: an atomic or a
  retired store whose just-filled line is held for it can lose the slot for its whole hold to other
  lines' fill beats, installs, tag engine reads and snoop or victim reads, so the L2 can snoop the
  line away before it is used. Release 1.3 is commit ``23a0910`` (run 20), with the RTL and
  layouts of commit ``1ca40fc`` (run 19), and its hand-off views carry that fault. It mends six
  faults at the ports of release 1.2 (run 18) and three faults of the array slot (run 19).
  Release 1.2 is commit ``5165ac6`` (run 17), with the RTL and layouts of commit ``034865a`` (run
  16), and its hand-off views carry all nine: a full queue is never reported while the core
  flushes younger work every FULL_TIMEOUT/2 cycles (a hang), a clean line can be evicted beside a
  free invalid way, a counter clear also drops the next event, an age can be reported twice before
  the core's flush, a drain into an M line costs a stream of snoops a cycle, an atomic whose fill
  is held waits behind an older atomic or loses the array slot to older stores that drain, an
  atomic that is not favoured can lower ``ld_ready``, and a retired store can drain ahead of loads
  for a fill held for a load.
* On the RTL of runs 18, 19 and 21 the release draw of mutants leaves survivors 21 and 22 (93.3%
  and 100%), the seed 3 draw 13 and 31, and the seed 2 draw 1, 5, 12 and 16, and 108 in control
  logic (86.7% and 95.0%). Seed 2's survivor 1 is new, a mutant of the narrowed snoop hold-off that, read in
  the RTL but not proven, changes no port. Every survivor has a reason in ``tb/pending``.
* The bench checks the ordering replay of an eviction by set, so a flag on the wrong line of a set
  with a real eviction passes. The rule's exception for a waiting snoop's data is met only when
  ``l2_wb_ready`` stays low for long, which no sign-off run of the bench does.
* Run 16 has 3,119 hold buffers at 800 MHz after the ECO round. Counted by cause, 1,031 pad input
  ports against registers clocked after the mean arrival, 517 serve shift and none a macro input.
* The root clock multiplexer is not glitch-free, so ``test_mode`` and ``scan_en`` must follow the
  switching rule, which no check at the block can enforce.
* The model check compares a sample of 65 ports of each grade, not every port, and compares
  neither hold at SS nor setup at FF. The models are up to 19.6 ps pessimistic at 800 MHz and
  22.8 ps at 1 GHz (setup at SS, run 16), against the bound of 25 ps.
* A chip timer that links a model without its context file reads the other grade's model without
  complaint, and gets no derates on the clock-to-output arcs and no ``cfg_`` multicycle.
* Of the 1 GHz grade's 1,880 hold buffers (run 16), 713 pad input ports and 663 serve shift.
* The bump row at y = 175 um lies beyond the die's top edge and is left out of the IR sources,
  which is pessimistic.
