# Latina-LSU

Latina-LSU is the load-store unit of one core of a 64-core server processor. It takes one load
and one store or atomic per cycle from the address-generation partition, answers loads from a
32 KB, 8-way data cache or from older stores in its queues, keeps the core's loads and stores
in order against snoops, and hands misses and dirty lines to the L2 partition. It is one flat
ASAP7 block with about 51,000 instances and ten SRAM macros: eight 256x128 data macros, one per
way, and two 64x256 tag macros, the main tag and a duplicate for snoops. It comes in two speed
grades from one RTL, 800 MHz (`latina_lsu`) and 1 GHz (`latina_lsu_1ghz`), with the same
outline, pins, macros and power grid.

![Routed layout](runs/img/r21_1ghz_routed.png)

The routed layout of the 1 GHz grade (run 21): the data macros stand as four facing pairs in one
band, the tags in the north strip west of the middle, the queues in the west column.

**The current design is release 1.4, commit `8487c7a` (run 22, `runs/r22_release.rst`), and both
grades are signed off.** Its RTL and layouts are those of commit `f4c3bdc` (run 21,
`runs/r21_held_slot.rst`), where `make signoff` of each grade gave `SIGNOFF PASS` with 28 checks
passed, and `signoff run --release` of each grade gave `SIGNOFF PASS` with 29 checks passed and
the same figures. The later commits add run 21's records, a note in the bench's pending list
and the README, and change no RTL, bench or layout script. Run 21's RTL mends a fault of release 1.3: an atomic or a retired store whose
just-filled line is held for it could lose the array slot for its whole hold to other lines'
fill beats, their install tag writes, the tag engine's reads and snoop or victim reads, so the
L2 could snoop the line away before it was used. The fill channel and the tag engine now pause
for a held access, which then gets the slot at its first try. Two bench cases fail on the RTL of
release 1.3 and pass on the new one. Both grades were laid out again, with two mends of the
layout flow (stale route markers in the ECO round's overflow count, and scan enable loads
carried away by legalization).

Release 1.3 was commit `23a0910` (run 20, `runs/r20_release.rst`), whose RTL and layouts are
those of commit `1ca40fc` (run 19, `runs/r19_slot_faults.rst`); its hand-off views carry run
21's fault. `signoff run --release` of each grade gave `SIGNOFF PASS` with 29 checks
passed. Run 19's RTL mends three faults of the array slot that run 18's design has: an atomic
that is not favoured could lower `ld_ready` and execute ahead of a load, an atomic whose fill is
held could lose the slot to older stores that drain until its hold ended, and a retired store
could drain ahead of loads for a fill held for a load. Each has a bench case that fails on the RTL
before its mend. Synthesis keeps the best of four draws by its estimate, since the new RTL's
first draw missed the 1 GHz clock.

Run 18 (commit `0a23bef`, `runs/r18_port_faults.rst`) mended six faults at the ports of release
1.2 (a hang of a full queue under flushes of younger work, a clean line dropped beside a free
invalid way, the event after a counter clear, a repeated report, a lost snoop cycle, and an atomic
whose fill is held waiting behind an older atomic), and both grades were signed off in `make
signoff` from clean clones of `6149edb`.

Release 1.2 was commit `5165ac6` (run 17, `runs/r17_bench_and_draws.rst`), and its hand-off
views carry run 18's six faults and run 19's three. Its RTL and
layouts are those of commit `034865a`, first released in run 16 (`runs/r16_release.rst`); the
later commits add bench cases, interface rules and the model check at TT, and change no RTL or
layout script. Both grades were rebuilt from clones of `5165ac6` to the same DEF as in the
working checkout, and `signoff run --release` gave `SIGNOFF PASS` for each, with 29 checks
passed and the record compared 23 of 23. Run 16's `make signoff` of each grade gave `SIGNOFF
PASS` on the same layouts. Release 1.2 brings, over release 1.1:

- a Liberty model for every mode group (`func`, `shift`, `capture`) and corner of each grade,
  named for grade, mode and corner, each with a context file that guards the grade, holds the
  test inputs at the mode's values, puts the `cfg_` multicycle on `clk` and bounds the resets;
  `make check-models` holds every model to flat timing of the netlist and SPEF at SS, TT and FF;
- hand-off files that carry the grade in their names, and a `check-delivery` that refuses the
  other grade's views;
- two RTL fixes found by the new bench cases: a load's miss request that waits unsent is raised to
  exclusive when a retired store or an atomic comes to wait for its line (run 15), and an atomic
  for which a fill is held no longer backs off after a try that lost the array slot, so it gets
  the slot within `FILL_HOLD` cycles (run 16);
- bench cases for the surviving mutants of three draws, each with the interface rule it checks,
  an eviction window for ordering replays that holds while the L2 stalls its request channel, and
  three changes to the shared layout flow that the new netlists needed (hold repair before setup
  repair on global routes, and two for the placed `scan_en` tree).

The first release run of release 1.2, on commit `c00761a` in run 14, kept release 1.1's RTL and
layouts; it is superseded, because the bench then found the two RTL faults above.

Release 1.1 (commit `f31f7bb`, `runs/r12_release.rst`) first signed off both grades, and release
1.0 was commit `3916117` (`runs/r09_release.rst`). The DRC deck judges a sample of 98 of the
die's 486 windows in a run. What is still open is listed under known weaknesses below.

## RTL freeze

The RTL was frozen with the outline at run 07. The outline is a die of 261.63 x 174.42 um and
a core of 255.15 x 170.10 um (315 row pairs), 53.8% utilization on the placed design. One change
came after the freeze, with its reason recorded in run 08: the snoop unit now takes back-to-back
snoops at one a cycle, where it took one every three cycles. It was reviewed before its RTL and
fits the frozen outline. The 1 GHz grade uses the same RTL. The floorplan script sets the
outline as numbers and still prints the estimate from the netlist.

## Targets and results

Each target is stated as the requirements state it, with the 1 GHz grade's own target beside it
where it differs. Figures are the sign-off command's own, on the layout after the ECO round, from
run 21's `make signoff` of each grade, which run 22's release runs gave again, unless the row
names another source. Release 1.3's figures
are in run 19's and run 20's records, release 1.2's in run 16's and run 17's.

| Target | 800 MHz (run 21) | 1 GHz (run 21) |
| --- | --- | --- |
| Core clock at SS, 0.63 V, 100 C: 800 MHz, and 1 GHz for the faster grade; setup uncertainty 38 ps, hold 8 ps; hold also met at FF | setup +63.8 ps, worst over every mode and corner; hold +18.8 ps at SS, +6.1 ps at FF | setup +9.1 ps; hold +10.6 ps at SS, +5.6 ps at FF |
| Control clock 400 MHz (500 MHz), divided from the core clock, synchronous; scan shift clock 100 MHz, asynchronous | `ctrl_clk` gated from `clk` on the same tree, timed with it (port skew 5.5 ps, limit 125); `scan_clk` at 10 ns in `shift`, setup +1,041 ps | port skew 7.8 ps, limit 100; `scan_clk` setup +934 ps |
| Modes: functional, scan shift, scan capture; full scan and clock gating | slack met in all three, 54 of 54 items; 16 chains, every chain shifts (own scan shift simulation); 9,951 clock pins on the gated tree in every mode | the same: 54 of 54, 16 chains shift, 9,951 clock pins |
| West inputs: 500 ps (400 ps) | constraints at 500 ps passed the sdc check; setup met | at 400 ps; setup met |
| East outputs: 625 ps (500 ps) | constraints at 625 ps passed the sdc check; setup met | at 500 ps; setup met |
| North L2 and snoop channels: 560 ps (448 ps) each way; AXI4-Lite: 1,125 ps (900 ps) | constraints passed the sdc check; setup met | at 448 and 900 ps; setup met |
| Port-register skew within 5% of the period | 27.6 ps, limit 62.5 | 24.1 ps, limit 50 |
| Load-to-use latency for a hit at most 5 cycles | 4 cycles (bench) | 4 cycles (bench at 1.0 ns) |
| Sustained rate one load per cycle | 1.000 (bench, `+test=workload`) | 1.000 |
| A snoop every cycle (power virus) | 1.000 snoops taken per cycle on the virus and on miss and no-change streams (bench) | 1.000 (goal of the grade's limits) |
| Outline: rectangle 1.5:1, long side east-west, 54% utilization, fixed at RTL freeze; the 1 GHz grade in the same outline with at most 10% more standard-cell area | 261.63 x 174.42 um, 54.32% placed (own floorplan check); die area 45,634 um2 within its goal of 45,565 to 45,702 | the same die; 54.31% placed, within its budget (own floorplan check) |
| Layers: signals M1 to M7; M8 and M9 carry power only | no signal net above M7, no supply above M9 | the same |
| Vt mix: SLVT at most 35% of cells; LVT unrestricted | SLVT 2.76% of 64,669 cells (own check) | SLVT 12.80% of 66,701 cells |
| Static IR drop at most 3% per rail at 1.25 times power-virus power, bumps on a 50 um array | VDD 0.83% and VSS 0.60% at the virus (48.9 mW), so 1.04% and 0.75% at 1.25 times; an estimate, see below | VDD 1.00% and VSS 0.71% at the virus (61.0 mW), so 1.25% and 0.89% at 1.25 times; an estimate |
| `scan_en` tree insertion at SS (grade's target 420 ps; 545 ps at 800 MHz) | 204.3 to 424.7 ps on the placed design (own check) | 140.5 to 412.2 ps (own check) |
| About 50,000 instances and 10 SRAM macros | 53,178 cells after synthesis with the 10 macros, `SQ_DEPTH` 16; 64,669 placed cells | 53,758 after synthesis at 1.0 ns; 66,701 placed |
| Coverage (sign-off bar: 90% of lines and branches) | 99.4% of lines, 98.9% of branches | the same |
| Mutants (sign-off bar: 85% of 30, 70% of 20 in control logic) | 93.3% and 100% on the release draw; 86.7% and 95.0% with seed 2, 93.3% and 100% with seed 3 (run 22, outside `make signoff`) | 93.3% and 100% on the release draw |
| DRC and LVS with no class of error beyond a stock block's | DRC passed on the release draw of 98 windows, and with seeds 2 and 3 on 187 distinct windows of 486 (run 22); LVS traced the metal to every pin | DRC passed the same three draws, 185 distinct windows; LVS the same |
| Reset: no control output unknown after reset | 31 of 31 known on the RTL and the netlist (own four-state check) | the same |

The IR figure is the drop that sign-off measured at the power of the power virus, scaled by
1.25, since a static drop grows with the current. Power and IR are estimates, because the
fakerams have typical-only views and no power model of their own beyond Liberty and the stated
macro power. The block is flat, so the whole IR-drop limit is its own. The power virus is the
heaviest workload in both grades: 48.9 against 40.7 mW at 800 MHz and 61.0 against 50.6 mW at
1 GHz for the sustained workload (run 21). `make ir-maps` draws the maps of both workloads (the
1 GHz grade's of run 11 are in `runs/img/`).

Known weaknesses, none of which a sign-off check covers:

- On the RTL of runs 18, 19 and 21 the release draw of mutants leaves 21 and 22 (93.3% and 100%),
  the seed 3 draw 13 and 31 (93.3% and 100%), and the seed 2 draw 1, 5, 12 and 16, and 108 in
  control logic (86.7% and 95.0%), the same numbers as on release 1.2. Seed 2's survivor 1 is a new mutant,
  drawn from the snoop hold-off that run 18 narrowed: it drops the hold of a snoop whose own line
  has an open tag read-modify-write. Read in the RTL, the drain's pin and the install term hold
  the same snoops, so it changes no port, but that is not proven. Every survivor has a reason in
  `tb/pending`: an order the interface leaves free, no behaviour that it defines, a term that
  others cover, or an event counter that only a million events or more would carry.
- The bench judges a hold-off report against a window narrower than the interface's, which also
  counts from the last lock of the snoop's line, so a legal late report would fail the bench
  (`tb/pending`, `ord_holdoff_window`). A held atomic behind other lines' installs locks about 23
  cycles after the snoop of its line, so the case for it lets the core go before the limit.
- The bench checks an ordering replay after a victim eviction by set, so a flag on the wrong line
  of a set with a real eviction passes. The rule's exception for a waiting snoop's data is met only
  when `l2_wb_ready` stays low for long, which no sign-off run does.
- Hold buffers pad input ports against registers clocked after the mean arrival (hold external
  delay 0 counted from the mean), now only on branches that can spare the setup. Counted by cause
  on run 21's layouts, input ports take 1,114 of 2,797 hold buffers at 800 MHz and 1,176 of 3,913
  at 1 GHz, and shift 692 and 695.
- The DRC deck judges a sample of the die's windows: 98 of the 486 in each sign-off run. Run 18's
  layouts passed the release draw in `make signoff` and draws with seeds 2 and 3, 188 and 184
  distinct windows of the 486 with nothing found, and run 19's layouts the same three draws in
  run 20, 186 and 187 distinct windows, and run 21's layouts the same three draws in run 22, 187
  and 185 distinct windows.
- The 1 GHz grade's setup margin is +9.1 ps (run 21), against +15.9 ps in run 19 and +45.7 ps in
  release 1.2, on the path from `rob_flush_age` to the load queue's hold-back bits (`held_q`),
  which run 18's kept floor lengthened. The best of four synthesis draws of run 21's RTL missed the
  clock by 32 ps by its own estimate, and by the layout flow's own timing the clock was missed by
  7.1 ps after the clock tree and 2.7 ps on global routes, and met by 1.3 ps after the ECO round.
  Its hold margin at FF is +5.6 ps.
- The root clock multiplexer is built from plain gates and is not glitch-free, so `test_mode`
  and `scan_en` must change only while both clocks are low. The model check samples 65 ports a
  grade, and compares neither hold at SS nor setup at FF.
- The bump row at y = 175 um lies beyond the die's top edge and is left out of the IR sources,
  which is pessimistic.

## Delivery

`make delivery RUN=NN` builds the hand-off folder `build/latina_lsu/delivery` after `make
signoff`, and `make delivery GRADE=1ghz RUN=NN` the 1 GHz grade's
`build/latina_lsu_1ghz/delivery`: GDS, LEF, a Liberty model for each mode group and corner with
a context file per mode group, netlist, SPEF of each corner, SDC of each mode, the pin order, the
scan chain order as DEF, the IR maps of the power virus and the sustained workload, and a manifest
with sizes, SHA-256, grade, commit, run and sign-off verdicts. The LEF and the pin order are the
same byte for byte in both grades, and every other file carries the grade in its name. `make
check-delivery` reads each view back in the tool that consumes it, every model with its context
file, and refuses the other grade's views, and `make check-delivery-bad` shows that check failing
on bad inputs. The integration notes (`doc/integration.rst`) cover the outline and pins, boundary
timing, the timing models and their context files, clocks, resets, test, power, the macros, the
views and what differs in the 1 GHz grade.

## Building

Everything is built by `make` from this checkout and the installed tools. The results go to
`build/` (a plain folder, or a link to a cache folder). Every target builds the 800 MHz grade in
`build/latina_lsu/`, and with `GRADE=1ghz` the 1 GHz grade in `build/latina_lsu_1ghz/`.

| Target | What it does |
| --- | --- |
| `make ci` | the test command: lock comparison, design, bench, mutant and coverage checks, the four-state reset check, synthesis, floorplan and placement, the floorplan, scan and scan enable target checks with their bad cases, the scan shift on the placed netlist, equivalence of the placed netlist with the RTL, and the early sign-off run on the placed DEF; the 800 MHz grade's function checks, its layout steps and the 1 GHz grade's bench, placement, floorplan check, equivalence and early sign-off run go in three lanes side by side; 790 s in a clean clone of commit `eadded1` on 15 cores |
| `make synth`, `floorplan`, `place`, `cts`, `route`, `final` | the flow stage by stage; each stage redoes only when its inputs' content changes |
| `make eco` | the ECO round on the routed database: timing repair, buffers at bare ports, faster clock buffers for late registers |
| `make views` | hand-off views from the database after the ECO round: LEF, a Liberty model per mode group and corner, the context files, netlist, SPEF, SDC per mode, pin order |
| `make check-models`, `check-models-bad` | the one-sided model check against flat timing of the netlist and SPEF, and its bad cases |
| `make signoff` | the whole flow to GDS with the ECO round and views, the project's own checks, the sign-off command, then the sustained-workload IR run and the IR maps |
| `make scan-shift`, `reset-x-check`, `check-clock`, `check-floorplan` | the project's own checks, each with a `-bad` target that shows it failing on a bad case |
| `make delivery RUN=NN`, `check-delivery`, `check-delivery-bad` | the hand-off folder with its manifest and scan chain order, the read-back check of its views, and its bad cases |
| `make delivery-boundary` | port figures of the functional SS model with its context file, counted from the reference registers |
| `make bench` | the design and bench checks of the sign-off command alone |
| `make hold-breakdown` | hold buffers of the clock tree and route stages by mode, corner, endpoint kind and cause |
| `make hold-buffers` | hold buffers of the layout after the ECO round by cause and by the stage that added them |
| `make model` | the Murphi protocol models (outside CI; needs the Debian package `rumur`) |
| `make equivalence` | both equivalence proofs of the flow |

Required tools: the sign-off command `signoff`, which judges the block and is the only sign-off,
the synthesis, layout, simulation and equivalence tools named in `tools/README.rst` (which
also says which tool runs each step), OpenROAD and KLayout for pictures and the GDS merge,
ImageMagick for the IR maps, Verilator, jq, and Python 3 with NumPy. The ASAP7 platform is read
from `$FLOW_HOME/platforms/asap7` at run time.

## Repository

| Folder | Contents |
| --- | --- |
| `doc/` | specification, interface (ports, registers, outcomes of colliding requests), design review table, protocol models, integration notes |
| `rtl/` | SystemVerilog RTL, one module per file; top `latina_lsu` |
| `model/` | reference model used by the bench, own fakeram models, Murphi protocol models |
| `tb/` | self-checking top-level testbench (twelve runs), scan shift and four-state reset testbenches, and the list of open items |
| `constraints/` | SDC of the modes `func`, `shift` and `capture`, with every budget a fraction of the core period; `constraints/1ghz/` sets the 1 GHz grade's period |
| `flow/latina_lsu/` | floorplan, power grid, scan, placement, clock tree, routing, final, ECO and view scripts |
| `scripts/` | own checks: floorplan and scan targets, scan enable insertion, Vt mix, clock lead and macro hold, scan chain expectations, IR maps, bump sources, the hand-off check and scan chain DEF, the hold breakdown |
| `tools/` | everything that names the tools: make includes, synthesis script, layout hooks, equivalence jobs |
| `signoff/` | sign-off configurations and the locked limits of both grades |
| `runs/` | run table, a record of each run that decided something, the sign-off figures (`signoff.csv`) |
| `tests/cases/` | bad inputs on which the own checks are seen to fail |
