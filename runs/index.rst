Runs
====

One row for each run that decided something. Slack figures are at SS for setup and at FF
for hold, in ps. Each run has its record beside this table.

===  =====================  ======================  ======  ======  =====  =========  ===  ==========
Run  Design                 Stage reached           WNS     TNS     Hold   Overflow   DRC  Area (um2)
===  =====================  ======================  ======  ======  =====  =========  ===  ==========
01   ``df48ba6``, depth 16  synthesis               n/a     n/a     n/a    n/a        n/a  21,416.7
02   working RTL, depth 24  placement               -75.0   -329.9  +8.6   0 (trial)  n/a  n/a
02   working RTL, depth 24  placement               -38.9   -142.2  +8.2   0 (trial)  n/a  n/a
03   working RTL, depth 16  detailed route          +50.7   0       +6.2   0          0    n/a
04   working RTL, depth 16  final, sign-off groups  +57.5   0       +7.0   0          0    23,913
05   ``dbb5225``            global route (fails)    -47.9   -240.3  +7.9   2          n/a  23,369
06   ``6f3da73``            sign-off (4 misses)     +57.2   0       +9.3   0          1    23,969
07   ``f7338ad``            sign-off (PASS)         +47.9   0       +11.4  0          0    23,908
08   ``ee1d32c``            sign-off (PASS)         +42.1   0       +11.9  0          0    23,839
10   1 GHz, working flow    sign-off timing groups  +27.3   0       +11.1  0          0    23,797
11   800 MHz, ``4eea256``   sign-off (PASS)         +54.1   0       +1.2   0          0    23,806
11   1 GHz, ``4eea256``     sign-off (PASS)         +21.0   0       +4.0   0          0    23,798
12   800 MHz, ``f31f7bb``   release 1.1 (PASS)      +54.1   0       +12.2  0          0    23,827
12   1 GHz, ``f31f7bb``     release 1.1 (PASS)      +21.0   0       +4.0   0          0    23,798
15   800 MHz, ``c32579d``   sign-off (PASS)         +85.6   0       +10.2  0          0    23,822
15   1 GHz, ``c32579d``     sign-off (PASS)         +33.3   0       +8.1   0          0    23,874
16   800 MHz, ``034865a``   release 1.2 (PASS)      +23.6   0       +6.2   0          0    23,816
16   1 GHz, ``034865a``     release 1.2 (PASS)      +45.7   0       +4.6   0          0    23,817
17   800 MHz, ``5165ac6``   release 1.2 (PASS)      +23.6   0       +6.2   0          0    23,816
17   1 GHz, ``5165ac6``     release 1.2 (PASS)      +45.7   0       +4.6   0          0    23,817
18   800 MHz, ``0a23bef``   sign-off (PASS)         +50.0   0       +8.1   0          0    23,952
18   1 GHz, ``0a23bef``     sign-off (PASS)         +15.4   0       +6.5   0          0    23,924
19   1 GHz, ``eada4b7``     global route (stops)    -27.2   -231.7  +10.1  0          n/a  n/a
19   800 MHz, ``1ca40fc``   sign-off (PASS)         +53.7   0       +7.5   0          0    24,031
19   1 GHz, ``1ca40fc``     sign-off (PASS)         +15.9   0       +9.1   0          0    23,994
20   800 MHz, ``23a0910``   release 1.3 (PASS)      +53.7   0       +7.5   0          0    24,031
20   1 GHz, ``23a0910``     release 1.3 (PASS)      +15.9   0       +9.1   0          0    23,994
21   1 GHz, ``f799430``     ECO round (stops)       +15.1   0       +5.9   1 (stale)  0    24,145
21   1 GHz, ``92d8e2c``     placement (own check)   -133.1  n/a     +9.6   n/a        n/a  23,569
21   800 MHz, ``f4c3bdc``   sign-off (PASS)         +63.8   0       +6.1   0          0    23,986
21   1 GHz, ``f4c3bdc``     sign-off (PASS)         +9.1    0       +5.6   0          0    24,135
22   800 MHz, ``8487c7a``   release 1.4 (PASS)      +63.8   0       +6.1   0          0    23,986
22   1 GHz, ``8487c7a``     release 1.4 (PASS)      +9.1    0       +5.6   0          0    24,135
===  =====================  ======================  ======  ======  =====  =========  ===  ==========

Run 02's placements time ideal clocks before timing repair; runs 03 and 04 are routed and
extracted, and the figures of runs 04, 06 to 08, 10 and 11 are the sign-off command's own. Run
19's first 1 GHz layout, which stopped before detailed routing, has the flow's own figures on
global routes. Run 21's two stopped 1 GHz layouts have the flow's own figures: after detailed
routing for the ECO round that stopped on a stale overflow marker, and at placement with ideal
clocks for the layout whose scan enable check failed. Run 10
ran only the slack, clocks and electrical groups, and hold there and in run 11 is the worst over
every mode and corner. Area is the synthesized cell
area for run 01 and the design area reported by the flow otherwise.

- Run 01: store-queue depth from the first synthesis (``r01_store_queue_depth.rst``)
- Run 02: first placements and the long paths they showed (``r02_first_placements.rst``)
- Run 03: first clock tree, route and sign-off timing (``r03_first_route.rst``)
- Run 04: sign-off timing, layout, power and IR groups on a routed design (``r04_signoff_groups.rst``)
- Run 05: the committed design through the flow (``r05_committed_flow.rst``)
- Run 06: clear channel mouths, a routed design and the first whole sign-off run (``r06_first_signoff.rst``)
- Run 07: sign-off passes after the ECO round (``r07_signoff_pass.rst``)
- Run 08: one snoop a cycle, hold repair at its cause, the leaf row under the tags, and sign-off again (``r08_closure.rst``)
- Release 1.0: ``make signoff`` and the release run from clean checkouts of commit ``3916117`` (``r09_release.rst``)
- Run 10: the 1 GHz grade with release 1.0's flow, synthesis at its clock the only change (``r10_grade_first.rst``)
- Run 11: hold buffers kept off setup-critical loads, and both grades signed off (``r11_both_grades.rst``)
- Run 12, release 1.1: ``make signoff`` and the release run of each grade from clean checkouts of commit ``f31f7bb`` (``r12_release.rst``)
- Run 13: four further DRC draws of each released layout and the hold buffers by cause (``r13_layout_records.rst``)
- Run 14, release 1.2: timing models of every mode, the hand-off by grade, the bench against the surviving mutants, and the release runs of both grades (``r14_release.rst``)
- Run 15: a load's unsent shared request raised to exclusive for a waiting store or atomic, two flow changes that the new netlists needed, and both grades signed off again (``r15_miss_upgrade.rst``)
- Run 16: release 1.2, the fill hold fixed for an atomic, bench cases for the surviving mutants, the placed ``scan_en`` tree kept at its built sizes, and both grades signed off and released (``r16_release.rst``)
- Run 17: release 1.2 again from the commit that holds the whole bench, with the same layouts, an eviction window that holds under stalls, the model check at TT and further DRC draws (``r17_bench_and_draws.rst``)
- Run 18: six faults at the ports mended with a bench case each, the placed ``scan_en`` tree held and stripped through timing-driven placement, and both grades laid out again and signed off (``r18_port_faults.rst``)
- Run 19: three faults of the array slot mended with a bench case each, synthesis from the best of four draws, and both grades laid out again and signed off (``r19_slot_faults.rst``)
- Run 20, release 1.3: the bench's cases compiled as separate processes, and the release runs of run 19's layouts with further mutant and DRC draws (``r20_release.rst``)
- Run 21: a held atomic or store keeps every array slot user out of its way, two mends of the layout flow, and both grades laid out again and signed off (``r21_held_slot.rst``)
- Run 22, release 1.4: the release runs of run 21's layouts with further mutant and DRC draws, the model check and the hand-off (``r22_release.rst``)

``signoff.csv`` holds the sign-off figures of run 21 for both grades (``latina_lsu`` and
``latina_lsu_1ghz``), written by the command's ``--record`` in each grade's ``make signoff``.
Run 22's release runs compared their figures with it.

