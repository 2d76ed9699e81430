Release 1.0
===========

Release 1.0 is commit ``3916117``, whose design is that of run 08 (``ee1d32c``) with the run's
sign-off figures in ``runs/signoff.csv`` and its records. Two clean clones of that commit, each
with an empty build folder, were run side by side at ``-j 4``:

* ``make signoff``, which rebuilt the layout to GDS with its ECO round and views, ran the
  project's own checks and the sign-off command, whose record check compared the run's figures
  with ``runs/signoff.csv``, and then the sustained-workload run and the IR maps.
* ``make eco views``, then ``signoff run signoff/latina_lsu.toml --release``, the release bars
  with nothing open.

``make signoff`` took 90 minutes in all, of which the sign-off command took 66. Its verdict::

    PASS  lvs          7 of 7 items passed
    PASS  slack        54 of 54 items passed
    PASS  ir           2 of 2 items passed
    PASS  drc          3 of 3 items passed
    PASS  mutants      2 of 2 items passed
    PASS  goals        4 of 4 items passed
    PASS  record       23 of 23 items passed
    SIGNOFF PASS latina_lsu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The project's own checks in the same run passed: the floorplan and scan target check, the Vt
mix (3.08% SLVT after the ECO round), the macro clock lead and macro-input hold, the scan shift
through all 16 chains, and the four-state reset check (31 of 31 control outputs known on the
RTL and on the synthesized netlist). The sustained-workload run gave 40.89 mW, and the IR maps
were drawn.

The release clone took 73 minutes, 8 for the layout and 66 for the command. Its verdict, with
nothing open and ``release`` set in its report::

    PASS  lock         2 of 2 items passed
    PASS  slack        54 of 54 items passed
    PASS  drc          3 of 3 items passed
            note: the deck ran on 98 of the die's 486 windows; --seed draws others
    PASS  mutants      2 of 2 items passed
    PASS  record       23 of 23 items passed
            power_mw 47.915, recorded as 47.915 (within 0.958)
            setup_slack_ns 0.042124, recorded as 0.042124 (within 0.025)
            hold_slack_ns 0.011934, recorded as 0.011934 (within 0.025)
    SIGNOFF PASS latina_lsu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Both clones built the same layout as run 08: the DEF and netlist after the ECO round have the
same SHA-256 as those of run 08. Every recorded figure came out equal to run 08's in both runs, so there is no
difference from the recorded figures. The sustained workload gave 40.89 mW and the same drops
as in run 08.

The hand-off folder was built in the ``make signoff`` clone with ``make delivery RUN=08`` and
read back by ``make check-delivery``::

    PASS manifest: 17 files of run 08, commit 39161175f2dfea0a92165d0ec3a18181e4dccb9e
    PASS netlist: 796 ports and 63545 instances linked
    PASS lef: 261.63 x 174.42 um, 796 signal pins, VDD on M9, VSS on M9
    PASS liberty: SS, TT, FF models read, ports as in the netlist
    PASS sdc/func: read against the netlist, every object found
    PASS spef: SS, TT, FF read against the netlist, every loaded net annotated
    PASS gds: top cell latina_lsu, 10 macros and 63535 standard cells as in the netlist
    PASS pins: 796 ports, each once, on the edge, layer and place of its pin
    PASS maps: 4 pictures whole
    check-delivery: 11 passed, 0 failed

``make check-delivery-bad`` failed the check as intended on a pin order with a repeated and a
missing port and on constraints that name an unknown port (run in the clone of run 08).

Not checked in this release: the DRC deck's other windows beyond the five draws of run 08
(at most 44.4% of the die), and anything of the real SRAM layouts that replace the empty
fakeram cells. ``.ci/run`` on a clean clone of the release commit, with an empty home folder,
passed all 10 steps in 22 minutes while both runs above shared the machine.
