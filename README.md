# Latina-LSU

Latina-LSU is the load-store unit of one core of a 64-core server processor. It takes one load
and one store or atomic per cycle from the address-generation partition, answers loads from a
32 KB, 8-way data cache or from older stores in its queues, keeps the core's loads and stores
in order against snoops, and hands misses and dirty lines to the L2 partition. It is one flat
ASAP7 block at 800 MHz with about 51,000 instances and ten SRAM macros: eight 256x128 data
macros, one per way, and two 64x256 tag macros, the main tag and a duplicate for snoops.

![Routed layout](runs/img/r07_routed.png)

The routed layout of run 07: the data macros stand as four facing pairs in one band, the tags
at the west end of the north strip, the queues in the west column.

**Status: signed off.** Run 07 of commit `f7338ad` (layout) gave `SIGNOFF PASS` from the
sign-off command with every mode (`func`, `shift`, `capture`) and corner (SS, TT, FF), and the
project's own checks passed. Note that the command's DRC deck ran on 98 of the die's 486
windows, as it does by default. The RTL is frozen, and with it the outline.

## RTL freeze

The RTL is frozen as of this release. The outline is fixed at a die of 261.63 x 174.42 um and
a core of 255.15 x 170.10 um (315 row pairs), which is 53.8% utilization on the placed design.
A later RTL change needs a reason from a report, a review or a failing test, and is recorded
in `runs/` with that reason. The floorplan script sets the outline as numbers and still
prints the estimate from the netlist.

## Targets and results

Figures name the run that made them; run records are in `runs/`. Sign-off figures are the
command's own, on the layout after the ECO round.

| Target | Specification | Result | Run |
| --- | --- | --- | --- |
| Core clock | 800 MHz at SS, 38 ps setup uncertainty, 5% derate | setup +47.9 ps (worst over every mode and corner); placed WNS -61.3 ps with ideal clocks before repair (limit -62.5 ps) | 07 |
| Hold | met at SS and FF | +11.4 ps (worst, FF, `func` and `shift`) | 07 |
| Modes | functional, scan shift, scan capture | slack passed in all three, 54 of 54 items | 07 |
| Sustained load rate | one load per cycle | 1.000 | 07, bench `+test=workload` |
| Hit latency | at most 5 cycles | 4 cycles | 07, bench |
| Coverage | 90% of lines and branches | 97.98% of lines, 97.26% of branches, in CI | 07 |
| Mutants | 85% of 30, 70% of 20 in control logic | 86.7%, 75.0% | 07 |
| Size | about 50,000 instances, ceiling 100,000 | 51,317 cells after synthesis with the 10 macros, `SQ_DEPTH` 16 | 07 |
| Outline | 1.5:1, long side east-west, 54% utilization | 261.63 x 174.42 um die, 53.8% placed | 07 |
| Vt mix | SLVT at most 35% of cells | 3.97% of 64,696 cells after the ECO round | 07 |
| Layers | signals M1 to M7, M8 and M9 power only | routing check passed, no signal above M7 | 07 |
| Static IR drop | 2.4% at power-virus power | VDD 1.33% (9.33 mV), VSS 0.55% at 46.5 mW (estimate) | 07 |
| Macro clock lead | at least 45 ps at FF | 48.1 ps or more, no hold buffer on the 1,632 macro inputs | 07 |
| Clocks | slew, skew at port registers | clock-pin slew 45.1 ps, port skew 39.6 ps (limit 62.5) | 07 |
| DRC, LVS | no class of error beyond a stock block's | passed on two samples of 98 of 486 windows, traced LVS passed | 07 |
| Scan | 16 chains, every chain shifts | 16 of 16 chains of 619 or 620 flops shift | 07 |
| Reset | no control output unknown after reset | 31 of 31 known, RTL and netlist | 07 |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS, 28 passed | 07 |

The power and IR figures are estimates, because the fakerams have typical-only views and no
power model of their own beyond Liberty and the stated macro power. The block is flat, so
there is no lower level and the whole IR-drop limit is its own. IR-drop maps of the power
virus and of the sustained workload are drawn by `make ir-maps` (run 07's pictures are in
`runs/img/`; the sustained workload's worst VDD point reads 1.35%, 0.12 mV above the virus's).

Known weaknesses, none of which a sign-off check covers:

- The snoop unit takes one snoop every three cycles when snoops are offered back to back, where
  the plan asks for one a cycle (see the interface document, section Snoops).
- The power virus's clock-tree power is 1.4% below the sustained workload's, although its total
  is 15% higher (46.6 against 40.6 mW on the layout of run 06).
- A favoured atomic whose fill is held does not overtake an older atomic that has not executed.
- Four mutants survive: tag parity paths that no port reaches, `l2_fill_ready` timing during an
  open tag update, and one load-queue compare on a snoop miss.
- The bump row at y = 175 um lies beyond the die's top edge and is left out of the IR sources,
  which is pessimistic.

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
| `doc/` | specification, interface (ports, registers, outcomes of colliding requests), design review table, protocol models |
| `rtl/` | SystemVerilog RTL, one module per file; top `latina_lsu` |
| `model/` | reference model used by the bench, own fakeram models, Murphi protocol models |
| `tb/` | self-checking top-level testbench (twelve runs), scan shift and four-state reset testbenches |
| `constraints/` | SDC of the modes `func`, `shift` and `capture` |
| `flow/latina_lsu/` | floorplan, power grid, scan, placement, clock tree, routing, final, ECO and view scripts |
| `scripts/` | own checks: floorplan and scan targets, Vt mix, clock lead and macro hold, scan chain expectations, IR maps, bump sources |
| `tools/` | everything that names the tools: make includes, synthesis script, layout hooks, equivalence jobs |
| `signoff/` | sign-off configuration, the locked limits and the pending list |
| `runs/` | run table, a record of each run that decided something, the sign-off figures (`signoff.csv`) |
| `tests/cases/` | bad inputs on which the own checks are seen to fail |
