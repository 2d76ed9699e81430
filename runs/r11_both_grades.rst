Run 11: hold buffers off setup-critical loads, and both grades signed off
=========================================================================

Run 10 showed that the 1 GHz grade meets timing with synthesis at its clock alone. Run 11 puts
the changes that both grades share into the flow and signs off each grade in full from the same
flow, with ``make signoff`` and ``make signoff GRADE=1ghz`` at ``-j 4``, both with ``--record``.

Cause and fix
-------------

Release 1.0's worst setup path ran from ``st_age[2]`` into the store queue's age matrix, and it
carried three hold buffers (about 100 ps at SS) on the port net ahead of a 53-load fanout. The
hold repair walks a violating path from its start and pads the first driver whose loads can
take the delay. At the clock tree stage those 53 loads still had more setup slack than the
padding cost, so the repair put all of them behind it, although only the branch to the load
queue's ``store_check_age_q[2]`` needed hold. The routed layout then had much less setup
slack on that path than the repair had seen.

Every hold repair (clock tree, route and ECO round) now keeps a tenth of the period of setup
slack on each load it delays. The repair then pads a port net only ahead of loads that can
spare it, and otherwise goes down the path to the branch that needs the delay. On the 800 MHz
layout ``st_age[2]`` now drives its store-queue fanout without any hold buffer, and only the
branch to ``store_check_age_q[2]`` carries two::

    st_age[2] -> input8657 -> hold12691 -> hold12692 -> u_load_queue.store_check_age_q[2]
                           -> load_slew9271 -> 38 loads in the store queue

Tried first on the clock tree stage alone: setup after the tree rose from +31.2 to +48.1 ps at
800 MHz and from +4.2 to +25.6 ps at 1 GHz, with 1,447 against 1,434 and 1,157 against 1,152
hold buffers, and hold after the tree stayed positive at FF (+2.9 and +4.3 ps).

The same run brought the grade's own items into the shared flow: the ECO round enlarges the
clock buffer of a port register past 4% of the fastest clock's period from the mean (50 ps at
800 MHz, 40 ps at 1 GHz, against a fixed 55 ps before), placement reports the worst slack of
each port class and the ``scan_en`` insertion of every enable pin, and the floorplan check
holds each grade to its own budget.

Sign-off
--------

Both runs gave ``SIGNOFF PASS`` with 28 checks passed (not applicable: frozen, antenna,
rebuilt, levels, faults, record), in 77 minutes for the 800 MHz grade and 80 for the 1 GHz
grade, side by side. The 1 GHz grade's tail::

    PASS  ir           2 of 2 items passed
            drop/VDD 1.0163 % (at most 2.4), 7.11 mV at macro_clock_leaf_fakeram_256x128_1 (148.5, 123.39)
            drop/VSS 0.86586 % (at most 2.4), 6.06 mV at macro_clock_trunk_fakeram7_64x256 (153.576, 172.26)
    PASS  drc          3 of 3 items passed
            note: the deck ran on 98 of the die's 486 windows; --seed draws others
    PASS  mutants      2 of 2 items passed
            all: 93.333 % (at least 85), 28 of 30 caught
            control: 80 % (at least 70), 16 of 20 caught
    PASS  goals        5 of 5 items passed
    N/A   record       21 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS latina_lsu_1ghz: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The project's own checks passed in both runs: floorplan and scan targets, Vt mix after the ECO
round, macro clock lead and macro input hold, scan shift through all 16 chains and the
four-state reset check (31 of 31 control outputs known). The 1 GHz grade's sustained-workload
run stopped at first on a copy of the limits named after the 800 MHz level, and ran after that
was fixed.

============================  ========================  =======================  =====================
Figure                        Release 1.0               800 MHz, run 11          1 GHz, run 11
============================  ========================  =======================  =====================
setup SS, func / capture      +42.1 / +42.1 ps          +54.1 / +54.1 ps         +21.0 / +21.0 ps
setup SS, shift               +1,010 ps                 +1,003.2 ps              +817.7 ps
hold SS / TT / FF, func       +32.3 / +19.3 / +11.9 ps  +28.5 / +18.2 / +7.6 ps  +6.4 / +8.1 / +7.4 ps
hold SS / TT / FF, shift      +32.3 / +19.3 / +11.9 ps  +10.9 / +8.4 / +1.2 ps   +4.0 / +7.1 / +6.8 ps
hold SS / TT / FF, capture    +32.3 / +19.3 / +11.9 ps  +28.5 / +18.2 / +7.6 ps  +6.4 / +8.1 / +7.4 ps
port skew, clk (limit)        45.0 ps (62.5)            43.8 ps (62.5)           27.7 ps (50)
clock skew                    n/a                       59.4 ps                  39.9 ps
hold buffers                  2,846                     2,696                    2,303
cells after the ECO round     63,535                    63,348                   62,993
SLVT share                    3.08%                     4.77%                    7.21%
utilization placed            53.79%                    53.79%                   53.99%
standard cells placed         8,827.9 um2               8,827.9 um2              8,914.5 um2 (+1.0%)
power, virus / sustained      47.9 / 40.9 mW            48.0 / 40.9 mW           60.5 / 50.4 mW
IR VDD / VSS at the virus     0.80 / 0.64%              0.80 / 0.65%             1.02 / 0.87%
IR VDD / VSS at 1.25 x virus  1.00 / 0.80%              1.00 / 0.81%             1.27 / 1.08%
============================  ========================  =======================  =====================

Release 1.0's hold figures were recorded for its worst mode only. Placement and the cells
before the clock tree did not change at 800 MHz, since the flow changes act from the tree on.

At 1 GHz the power virus draws 60.5 mW at TT (39.5 mW of it in the macros, 4.1 mW in the clock
tree) and the sustained workload 50.4 mW. The worst points stay where release 1.0 had them, at
the leaf buffer in the second channel's north mouth for VDD and at the tag macros' clock trunk
for VSS. The sustained workload's worst drops are 6.58 mV (0.94%) on VDD and 4.30 mV (0.61%) on
VSS.

.. image:: img/r11_1ghz_routed.png
   :width: 600

.. image:: img/r11_1ghz_ir_power_virus_VDD.png
   :width: 600

.. image:: img/r11_1ghz_ir_sustained_workload_VDD.png
   :width: 600

The VSS maps are ``img/r11_1ghz_ir_power_virus_VSS.png`` and
``img/r11_1ghz_ir_sustained_workload_VSS.png``, and the 800 MHz layout is
``img/r11_800_routed.png``.

Port classes at 1 GHz
---------------------

Placed timing at SS with ideal clocks, before any timing repair (``place/port_classes.rpt``)::

    class                   ports   slack_ps  worst path
    west_inputs               191       38.9  st_age[2] to u_store_queue.u_age_matrix...older_q/D
    west_outputs                2      229.1  u_load_pipe.ld_ready_q/QN to ld_ready
    east_outputs               86       69.0  u_load_pipe.o_age_q[6]/QN to ldr_age[6]
    north_inputs              171       55.5  l2_fill_beat[0] to u_miss_unit.entry[3].state[1]/D
    north_outputs             201      113.3  u_miss_unit.reader_line_q[17]/QN to l2_wb_addr[17]
    config_inputs              65      402.2  cfg_araddr[9] to u_config.cfg_rdata[5]/D
    config_outputs             41      858.2  u_config.cfg_rdata[11]/QN to cfg_rdata[11]
    phase_and_test_inputs      18      340.1  scan_in[9] to u_store_queue.u_age_matrix...older_q/SI
    scan_enable                 1       -9.0  scan_en to u_miss_unit.reader_owner_q[1]/SE
    test_outputs               16      204.0  u_counters.parity_capture_set[3]/QN to scan_out[5]

Every class but ``scan_en`` meets its 1 GHz budget at placement, and the fix that closed each is
synthesis at the grade's clock. ``l2_wb_ready``, ``st_valid``, ``rob_flush_valid`` and
``st_age``, which release 1.0's layout showed near the edge, are inside the west and north rows
above. The ``scan_en`` tree reaches its pins in 140 to 385 ps at SS, inside its 420 ps target
(release 1.0's tree reached 433 ps). Its worst pin misses by 9 ps at placement because it is the
last of a slow leaf (the pin's edge takes 234 ps, so its setup is 83 ps), and the clock tree
stage's repair closes it: sign-off found no ``scan_en`` path among the worst. The next step,
if it were needed, is a smaller group per leaf of the enable tree.

Worst paths
-----------

The three worst setup paths at SS of the 1 GHz grade, the same in ``func`` and ``capture``::

    +21.0 ps  rob_flush_age[1] -> u_load_pipe.a_load_q
    +36.2 ps  st_age[4]        -> u_store_queue.u_age_matrix.g_row[4].g_column[7].g_pair.older_q
    +38.6 ps  st_age[1]        -> u_store_queue.u_age_matrix.g_row[0].g_column[2].g_pair.older_q

All three start at west ports: the flush age compare that kills a load in stage A, and the age
compare of a new store against every entry. What would be tried next is a faster buffer at
``rob_flush_age`` and a second copy of the ``st_age`` fanout buffer per queue half, by the
ECO round, since neither path has logic left to rebuild.

The worst hold at FF of the 1 GHz grade is +6.8 ps in ``shift`` (+4.0 ps at SS), from
``st_age[6]`` to ``u_store_queue.g_fields[5].age_r[6]``, and at 800 MHz +1.2 ps in ``shift``
from ``ld_mask[2]`` to ``u_load_pipe.i_mask_q[2]``. Both are input ports with a hold delay of 0
from the mean arrival, into registers that the scan clock reaches after that mean. The ECO
round repaired only modes below 0, and the routed design's own timing had already read +2.0 ps
for the 800 MHz one. It now repairs any mode up to 5 ps; on the 800 MHz layout that added 267
hold buffers in ``shift`` and raised its hold to +12.3 ps in the flow's timing, with setup in
``func`` unchanged at +38.4 ps there. That layout is the one released (run 12).

Run 11 left unchecked: the hold breakdown by cause was not redrawn, and the mutant draw is
release 1.0's, since the RTL did not change.
