# Latina-LSU

Latina-LSU is the load-store unit of one core of a 64-core server processor. It takes one load
and one store or atomic per cycle from the address-generation partition, answers loads from a
32 KB, 8-way data cache or from older stores in its queues, keeps the core's loads and stores
in order against snoops, and hands misses and dirty lines to the L2 partition. It is one flat
ASAP7 block at 800 MHz with about 51,000 instances and ten SRAM macros: eight 256x128 data
macros, one per way, and two 64x256 tag macros, the main tag and a duplicate for snoops.

![Routed layout](runs/img/r08_routed.png)

The routed layout of run 08: the data macros stand as four facing pairs in one band, the tags
at the west end of the north strip, the queues in the west column.

**Release 1.0, signed off.** Release 1.0 is commit `3916117`, which holds the design of run 08
(commit `ee1d32c`) with that run's records. The figures below come from run 08. From clean
checkouts of the release commit, `make signoff` gave `SIGNOFF PASS` with every mode (`func`,
`shift`, `capture`) and corner (SS, TT, FF), its figures equal to the recorded ones and the
project's own checks passing, and `signoff run signoff/latina_lsu.toml --release` gave
`SIGNOFF PASS` with nothing open (`runs/r09_release.rst`). Closed since run 07: snoops are taken
at one a cycle, the hold buffers were cut from 5,063 to 2,846 at their causes, and the IR hot
spot under the tags was fed from the grid. The DRC deck judges a sample of 98 of the die's 486
windows in a run, and five draws on this layout, which cover at most 44.4% of the die, passed
(`runs/r08_closure.rst`). What is still open is listed under known weaknesses below.

## RTL freeze

The RTL was frozen with the outline at run 07. The outline is a die of 261.63 x 174.42 um and
a core of 255.15 x 170.10 um (315 row pairs), 53.8% utilization on the placed design. One change
came after the freeze, with its reason recorded in run 08: the snoop unit now takes back-to-back
snoops at one a cycle, where it took one every three cycles. It was reviewed before its RTL and
fits the frozen outline. The floorplan script sets the outline as numbers and still prints the
estimate from the netlist.

## Targets and results

Each target is stated as the requirements state it. Figures are the sign-off command's own, on
the layout after the ECO round of run 08, unless the row names another source.

| Target | Result (run 08) |
| --- | --- |
| Core clock 800 MHz at SS, 0.63 V, 100 C; setup uncertainty 38 ps, hold 8 ps; hold also met at FF | setup +42.1 ps, worst over every mode and corner; hold +32.3 ps at SS, +11.9 ps at FF |
| Control clock 400 MHz, divided from the core clock, synchronous; scan shift clock 100 MHz, asynchronous | `ctrl_clk` gated from `clk` on the same tree, timed with it (port skew 6.9 ps, limit 125); `scan_clk` at 10 ns in `shift`, setup +1,010 ps |
| Modes: functional, scan shift, scan capture; full scan and clock gating | slack met in all three, 54 of 54 items; 16 chains of 619 or 620 flops, every chain shifts (own scan shift simulation); 9,929 clock pins behind the gated tree |
| West inputs: 500 ps | constraints at 500 ps passed the sdc check; setup met |
| East outputs: 625 ps | constraints at 625 ps passed the sdc check; setup met |
| North L2 and snoop channels: 560 ps each way; AXI4-Lite: 1,125 ps | constraints at 560 and 1,125 ps passed the sdc check; setup met |
| Load-to-use latency for a hit at most 5 cycles | 4 cycles (bench) |
| Sustained rate one load per cycle | 1.000 (bench, `+test=workload`) |
| A snoop every cycle (power virus) | 1.000 snoops taken per cycle on the virus and on miss and no-change streams (bench) |
| Outline: rectangle 1.5:1, long side east-west, 54% utilization, fixed at RTL freeze | 261.63 x 174.42 um, 53.8% placed (own floorplan check); die area 45,634 um2 within its goal of 45,565 to 45,702 |
| Layers: signals M1 to M7; M8 and M9 carry power only | no signal net above M7, no supply above M9 |
| Vt mix: SLVT at most 35% of cells; LVT unrestricted | SLVT 3.08% of 63,535 cells (own check) |
| Static IR drop at most 3% per rail at 1.25 times power-virus power, bumps on a 50 um array | VDD 0.80% and VSS 0.64% at the virus (47.9 mW), so 1.00% and 0.80% at 1.25 times; an estimate, see below |
| About 50,000 instances and 10 SRAM macros | 51,617 cells after synthesis with the 10 macros, `SQ_DEPTH` 16; 63,535 placed cells |
| Coverage (sign-off bar: 90% of lines and branches) | 98.0% of lines, 97.3% of branches |
| Mutants (sign-off bar: 85% of 30, 70% of 20 in control logic) | 93.3% and 80.0% |
| DRC and LVS with no class of error beyond a stock block's | DRC passed on five draws of 98 of 486 windows; LVS traced the metal to every pin |
| Reset: no control output unknown after reset | 31 of 31 known on the RTL and the netlist (own four-state check) |

The IR figure is the drop that sign-off measured at the power of the power virus, scaled by
1.25, since a static drop grows with the current. Power and IR are estimates, because the
fakerams have typical-only views and no power model of their own beyond Liberty and the stated
macro power. The block is flat, so the whole IR-drop limit is its own. The power virus is the
heaviest workload: 47.9 mW against 40.9 mW for the sustained workload, with the same clock-tree
power and a larger drop at the worst point of each rail. `make ir-maps` draws the maps of both
(run 08's are in `runs/img/`).

Known weaknesses, none of which a sign-off check covers:

- Two mutants of the main draw survive: a tag parity error while a scrub is pending, which no
  port can cause, and `l2_fill_ready` for the first beat of a sent miss during an open tag
  update, which the interface document does not time. Four survive in the control draw.
- The bench's general check of ordering-replay causes accepts a report after any snoop, miss,
  store or writeback in the same set within 8 cycles, and it checks that the oldest of several
  flags is the one reported only in one directed case. Only the reset run starts the macros from
  random contents.
- A favoured atomic whose fill is held does not overtake an older atomic that has not executed.
- Of the 2,846 hold buffers, 981 pad input ports against registers clocked after the mean
  arrival, and the route stage's repair still pads endpoints that meet its margin. Three hold
  buffers sit on the worst setup path (see run 08).
- The Liberty models are for the functional mode and write the `cfg_` arcs against `clk`. The
  root clock multiplexer is built from plain gates and is not glitch-free. The scan chain order
  is not in the hand-off folder.
- The bump row at y = 175 um lies beyond the die's top edge and is left out of the IR sources,
  which is pessimistic.

## Delivery

`make delivery RUN=NN` builds the hand-off folder `build/latina_lsu/delivery` after `make
signoff`: GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF of each corner, SDC of each mode,
the pin order, the scan chain order as DEF, the IR maps of the power virus and the sustained
workload, and a manifest with sizes, SHA-256, commit, run and sign-off verdicts. `make check-delivery` reads each view back in
the tool that consumes it, and `make check-delivery-bad` shows that check failing on bad inputs.
The integration notes (`doc/integration.rst`) cover the outline and pins, boundary timing,
clocks, resets, test, power, the macros and the views.

## Building

Everything is built by `make` from this checkout and the installed tools. The results go to
`build/` (a plain folder, or a link to a cache folder).

| Target | What it does |
| --- | --- |
| `make ci` | the test command: lock comparison, design, bench, mutant and coverage checks, the four-state reset check, synthesis, floorplan and placement, the floorplan and scan target check with its bad cases, the scan shift on the placed netlist, equivalence of the placed netlist with the RTL, and the early sign-off run on the placed DEF |
| `make synth`, `floorplan`, `place`, `cts`, `route`, `final` | the flow stage by stage; each stage redoes only when its inputs' content changes |
| `make eco` | the ECO round on the routed database: timing repair, buffers at bare ports, faster clock buffers for late registers |
| `make views` | hand-off views from the database after the ECO round: GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF, SDC per mode, pin order |
| `make signoff` | the whole flow to GDS with the ECO round and views, the project's own checks, the sign-off command, then the sustained-workload IR run and the IR maps |
| `make scan-shift`, `reset-x-check`, `check-clock`, `check-floorplan` | the project's own checks, each with a `-bad` target that shows it failing on a bad case |
| `make delivery RUN=NN`, `check-delivery` | the hand-off folder with its manifest, and the read-back check of its views |
| `make hold-breakdown` | hold buffers of the clock tree and route stages by mode, corner, endpoint kind and cause |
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
| `constraints/` | SDC of the modes `func`, `shift` and `capture` |
| `flow/latina_lsu/` | floorplan, power grid, scan, placement, clock tree, routing, final, ECO and view scripts |
| `scripts/` | own checks: floorplan and scan targets, Vt mix, clock lead and macro hold, scan chain expectations, IR maps, bump sources, the hand-off check, the hold breakdown |
| `tools/` | everything that names the tools: make includes, synthesis script, layout hooks, equivalence jobs |
| `signoff/` | sign-off configurations and the locked limits of both grades |
| `runs/` | run table, a record of each run that decided something, the sign-off figures (`signoff.csv`) |
| `tests/cases/` | bad inputs on which the own checks are seen to fail |
