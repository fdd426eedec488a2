# Yerres-DSL twisted-mass hopping engine

The engine applies the inverse twisted term times the Wilson hopping term to one parity of a twisted-mass flavor
doublet, for a block of the local lattice held in on-chip banks. It is one of 32 engines on a lattice QCD node
chip. Eight identical hopping tiles each take one of the eight directions and work on the same output site in
lockstep; the hub sums their results, applies the twist and streams the result out. It is hardened in ASAP7 at
1.125 GHz as two levels: the tile (`dsl_tile`, 8 copies) and the engine (`dsl_engine`, an L-shaped top with 18
SRAM macros).

<img src="doc/images/engine_placement.png" width="420" alt="Engine placement: the west tile column, the hub band with the spinor and link banks, and the four mirrored tiles in the southeast quarter; the northeast notch is empty">

## Targets and results

The tile figures come from its whole sign-off run on commit 3840c50 (SIGNOFF PASS). The engine figures come from
its whole sign-off run on commit ef05b00 unless the last column names another run; `runs/` holds the run
table and the records.

| Target | Specification | Tile | Engine | Source |
|---|---|---|---|---|
| Sign-off verdict | SIGNOFF PASS at both levels | SIGNOFF PASS | SIGNOFF PASS | whole runs |
| Core clock setup | 889 ps at SS 0.63 V 100 C, 5% OCV, 27 ps uncertainty | +12.3 ps | +39.8 ps | whole runs |
| Hold, SS and FF | 8 ps uncertainty | +9.6 ps (FF) | +6.8 ps (FF), +24.5 ps (SS) | whole runs |
| Flat timing | tile budgets hold across the hierarchy | | setup +30.8 ps SS, hold +7.1 ps FF, on the engine layout of commit 95750e2 | runs/flat-01-engine.rst |
| Fabric clock | 1333 ps, asynchronous, crossed only in the FIFOs | | met; crossings check passes | engine whole run |
| Throughput | at most 1.1 x 36/k = 13.2 cycles a site (k = 3) | | 12.29 cycles a site | bench `test=workload` |
| Multipliers a tile | 1 to 3, nearest 27,000 cells | 3 (18,028 cells at synthesis) | | runs/tile-01-multipliers.rst |
| Tile utilization | 60% | 59.9% routed, 74.79 x 74.79 um | | tile whole run |
| Engine outline | an L, notch in the northeast quarter | | 381.46 x 360.72 um box, notch from (220.32, 164.16) | floorplan |
| Channels between tiles | at most 10 um | | 9.02 and 9.45 um | own check on the final layout |
| SLVT share | at most 32% at each level | 7.0% | 2.8% | own check on the final layouts |
| Static IR drop | 0.5% tile, 1.5% engine | 0.26% | 0.94% VDD, 1.06% VSS | whole runs |
| Power on the workload | | 9.29 mW | 220.8 mW (tiles included) | whole runs |
| Gather latency | at most 4 core cycles | | 3 (low beat) and 4 (high beat), RTL assertion on every beat | bench |
| Scan | full scan, 2 chains a tile, 20 at the engine | 2 chains, 3,321 flops | 20 chains, 35,934 flops, intact after shifting | own scan shift simulation on the final netlists |
| Routing layers | tile M1-M5, engine M1-M7, M8/M9 power | M2-M5 | M2-M7 | flow settings, own check |
| Cells | about 27,000 a tile, 19,000 at the top | 18,028 synthesized | 42,203 synthesized hub cells | runs/tile-01-multipliers.rst |

## Status

Both levels sign off. The tile's whole run gave SIGNOFF PASS (26 checks passed, the rest not applicable), and the
engine's whole run on commit ef05b00 gave SIGNOFF PASS (30 checks passed; frozen, antenna and faults not
applicable, and record written by that run). The project's own checks passed on the final layouts: floorplan and
scan at both levels, channels, SLVT share, the scan shift of all 20 chains and the four-state reset simulation.
Flat timing ran on the engine layout of commit 95750e2, before the last grid and port-buffer changes, and was not
run again on the final one.

The RTL is frozen at commit 3840c50. A later RTL change needs a reason from a report, a review or a failing test,
recorded in `runs/`.

`signoff/pending` holds one row of the project's own: the locked planned sizes are twice the requirements' cell
estimates. The cell counts differ from those estimates: the tile has a third fewer cells than its 27,000, and the
hub more than twice its 19,000, mostly in the link feeder's stream buffers and the crossbar's registers. Nothing
was padded or cut to meet the estimates.

Figures that rest on the SRAM and register-file views are estimates, because those views are typical only (the
constraints derate them by 10%). Two mutants that survive the bench are argued to change no output (a crossbar
valid bit for one bank and tile, and the reset forcing of a clock gate in front of data-only registers); the
mutant check passes with them.

## Use

The test command, run by the landing checks:

    make ci

It runs the sign-off command's function checks (design, bench, coverage, mutants) at both levels, the tile's
flow through global placement with an equivalence proof of its netlist, the engine's flow on the tile's views,
the early sign-off of both placed levels, and the project's floorplan, channel, scan and Vt checks.

    make tile          # tile to GDS, LEF and SS/TT/FF Liberty under build/tile
    make engine        # the tile, then the engine to GDS, LEF and Liberty under build/engine
    make signoff       # both levels from scratch, the sign-off command at each, then the own checks
    make pictures      # doc/images from the final layouts

`build/` may be a link to a cache folder. Stages run again only when the content of their inputs changes.
`THREADS` sets the thread count (4 by default).

## Tools

The project needs the `signoff` command, which is the project's sign-off: only SIGNOFF PASS is signed off. The
synthesis, layout, simulation and equivalence tools are named only in `tools/`; see `tools/README.rst` for
their versions and which tool runs each step. OpenROAD, KLayout, Verilator and Python 3 serve the rest. The
ASAP7 platform comes from `$FLOW_HOME/platforms/asap7`.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog: `common/` wrappers and package, `tile/`, `engine/` |
| `models/` | the project's own models of the two memory macros |
| `tb/` | the reference model and the engine testbench |
| `constraints/` | SDC by level and mode |
| `flow/` | floorplan, grid, scan, placement, clock tree, routing, finishing and ECO scripts |
| `designs/`, `signoff/` | sign-off design descriptions and configurations, the locked limits, pending items |
| `scripts/` | own checks: floorplan and scan, utilization, channels, Vt share, scan shift, flat timing |
| `doc/` | specification, interface, integration notes, design review |
| `runs/` | run table and records |
| `tools/` | everything that names the tools |
