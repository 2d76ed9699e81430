# Latina-LSU

Latina-LSU is the load-store unit of one core of a 64-core server processor. It takes one load
and one store or atomic per cycle from the address-generation partition, answers loads from a
32 KB, 8-way data cache or from older stores in its queues, keeps the core's loads and stores
in order against snoops, and hands misses and dirty lines to the L2 partition. It is one flat
ASAP7 block at 800 MHz with about 51,000 instances and ten SRAM macros: eight 256x128 data
macros, one per way, and two 64x256 tag macros, the main tag and a duplicate for snoops.

![Placed layout](runs/img/r05_placed.png)

The placed design of run 05: the data macros stand as four facing pairs in one band, the tags
at the west end of the north strip, the queues in the west column.

**Status: not signed off.** The block has been taken to a routed GDS, but the full sign-off
run has not passed yet. What is closed and what is open is listed below and in
`signoff/pending`. The RTL is not frozen yet, so the outline below is the current one, not a
fixed figure.

## Targets and results

Figures name the run that made them; run records are in `runs/`. Run 04 is a routed layout of
an earlier netlist, run 05 the committed design, which does not route yet.

| Target | Specification | Result | Run |
| --- | --- | --- | --- |
| Core clock | 800 MHz at SS, 38 ps setup uncertainty, 5% derate | placed WNS -47.9 ps with ideal clocks (limit -62 ps); routed setup +57.5 ps in every mode and corner | 05; 04 |
| Hold | met at SS and FF | +7.0 ps (shift, FF), +15.7 ps (func, FF) | 04 |
| Sustained load rate | one load per cycle | 1.000 | bench `+test=workload` |
| Hit latency | at most 5 cycles | 4 cycles | bench |
| Mutants | 26 of 30, 14 of 20 in control logic | 26 of 30, 15 of 20 | CI, commit `5600644` |
| Coverage | 90% of lines and branches (from RTL freeze) | 98.0% of lines, 97.3% of branches, not yet in CI | bench of commit `69b04ab` |
| Size | about 50,000 instances, ceiling 100,000 | 51,327 cells with the 10 macros, `SQ_DEPTH` 16 | 05, 01 |
| Outline | 1.5:1, long side east-west, 54% utilization | 261.63 x 174.42 um die, 54% placed | 05 |
| Vt mix | SLVT at most 35% of cells | 1.9% after synthesis | 05 |
| Layers | signals M1 to M7, M8 and M9 power only | routing check passed | 04 |
| Static IR drop | 2.4% at power-virus power | VDD 0.91%, VSS 0.66% (estimate, 38.8 mW) | 04 |
| Macro clock lead | at least 45 ps at FF | 53.7 ps, no hold buffer on the 1,632 macro inputs | 04 |
| Sign-off | SIGNOFF PASS | not run as a whole; groups slack, clocks, electrical, parasitics, placement, macros, grid, routing, power and ir passed in run 04 | 04 |

Open items stand in `signoff/pending`: the global-route overflow of the committed design, and
the scan shift and four-state reset simulations, which are not written yet. Drc, lvs, gate simulation and the equivalence
checks of the sign-off command have not been run on a layout. The flow's own equivalence
proofs (synthesized netlist against the RTL, placed netlist against the synthesized one) pass
in CI. The block is flat, so there is no lower level and the whole IR-drop limit is its own.

## Building

Everything is built by `make` from this checkout and the installed tools. The results go to
`build/` (a plain folder, or a link to a cache folder).

| Target | What it does |
| --- | --- |
| `make ci` | the test command: lock comparison, design and bench checks, synthesis, floorplan and placement, the floorplan and scan target check with its bad cases, equivalence of the placed netlist with the RTL, and the early sign-off run on the placed DEF |
| `make synth`, `floorplan`, `place`, `cts`, `route`, `final` | the flow stage by stage; each stage redoes only when its inputs' content changes |
| `make eco` | repair of remaining timing violations on the routed database |
| `make views` | hand-off views: GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF, SDC per mode, pin order |
| `make signoff` | the whole flow to GDS, then the sign-off command and the project's own checks |
| `make model` | the Murphi protocol models (outside CI; needs the Debian package `rumur`) |
| `make equivalence` | both equivalence proofs |

Required tools: the sign-off command `signoff`, which judges the block and is the only sign-off,
the synthesis, layout, simulation and equivalence tools named in `tools/README.rst` (which
also says which tool runs each step), OpenROAD and KLayout for pictures and the GDS merge,
Verilator, and Python 3. The ASAP7 platform is read from `$FLOW_HOME/platforms/asap7` at run
time.

## Repository

| Folder | Contents |
| --- | --- |
| `doc/` | specification, interface (ports, registers, outcomes of colliding requests), design review table, protocol models |
| `rtl/` | SystemVerilog RTL, one module per file; top `latina_lsu` |
| `model/` | reference model used by the bench, own fakeram models, Murphi protocol models |
| `tb/` | self-checking top-level testbench (twelve runs) |
| `constraints/` | SDC of the modes `func`, `shift` and `capture` |
| `flow/latina_lsu/` | floorplan, power grid, scan, placement, clock tree, routing, final and ECO scripts |
| `scripts/` | own checks: floorplan and scan targets, Vt mix, clock lead and macro hold, bump sources |
| `tools/` | everything that names the tools: make include, synthesis script, equivalence jobs |
| `signoff/` | sign-off configuration, the locked limits and the pending list |
| `runs/` | run table and a record of each run that decided something |
| `tests/cases/` | bad inputs on which the own checks are seen to fail |
