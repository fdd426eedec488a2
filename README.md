# Yerres-DSL twisted-mass hopping engine

The engine applies the inverse twisted term times the Wilson hopping term to one parity of a twisted-mass flavor
doublet, for a block of the local lattice held in on-chip banks. It is one of 32 engines on a lattice QCD node
chip. Eight identical hopping tiles each take one of the eight directions and work on the same output site in
lockstep, and the hub sums their results, applies the twist and streams the result out. It is hardened in ASAP7
at 1.125 GHz as two levels: the tile (`dsl_tile`, 8 copies) and the engine (`dsl_engine`, an L-shaped top with
18 SRAM macros).

<img src="doc/images/engine_placement.png" width="360" alt="Engine placement: the west tile column, the hub band with the spinor and link banks, and the four mirrored tiles in the southeast quarter; the northeast notch is empty">

## Targets and results

This is release 1.0. Every figure below comes from one run of `make signoff THREADS=8` on a clean checkout of
the release commit 833007b with an empty build folder, which gave SIGNOFF PASS at both levels with the
sign-off command's release bars and passed every own check (`runs/release-01.rst`). `runs/` also holds the
closure records of both levels and the earlier runs.

| Target | Specification | Tile | Engine |
|---|---|---|---|
| Sign-off verdict | SIGNOFF PASS at both levels | SIGNOFF PASS, release bars | SIGNOFF PASS, release bars |
| Core clock setup, func | 889 ps at SS 0.63 V 100 C, 5% OCV, 27 ps uncertainty | +12.3 ps | +39.8 ps |
| Hold, func and shift | 8 ps uncertainty, at FF and SS | +9.6 ps FF, +27.4 ps SS | +6.8 ps FF, +24.5 ps SS |
| Scan shift setup | 10 ns | +6,801.5 ps | +739.9 ps (FIFO crossings held to 889 ps) |
| Flat timing | tile budgets hold across the hierarchy | | setup +30.4 ps SS, hold +6.8 ps FF |
| Fabric clock | 1333 ps, asynchronous, crossed only in the FIFOs | | crossings check passes |
| Throughput | at most 1.1 x 36/k = 13.2 cycles a site (k = 3), with bank conflicts | | 12.29 cycles a site; 64 of 64 sites with a conflict |
| Gather latency | at most 4 core cycles | | 3 (low beat) and 4 (high beat), assertion on every beat |
| Outline | tile 60% utilization, at most 5,600 um2; engine an L, box at most 137,700 um2 | 74.79 x 74.79 um, 5,593.5 um2, 59.9% routed | 381.46 x 360.72 um, 137,598.8 um2, notch from (220.32, 164.16) |
| Channels between tiles | at most 10 um | | 9.02 and 9.45 um |
| SLVT share | at most 32% at each level | 7.0% | 2.8% |
| Static IR drop | 2% per rail, 0.5% tile and 1.5% engine | 0.24% VDD, 0.26% VSS | 0.94% VDD, 1.06% VSS |
| Power on the workload, TT | | 9.29 mW | 220.8 mW, tiles and memories included |
| Scan | full scan and clock gating | 2 chains, 3,321 flops | 20 chains, 35,934 flops, intact after shifting |
| Routing layers | tile M1-M5, engine M1-M7, M8 and M9 power | M2-M5 | M2-M7 |
| Cells | about 235,000 placed; estimates 27,000 a tile, 19,000 at the top | 18,028 synthesized, 19,851 placed | hub 42,203 synthesized, 54,384 placed; 213,192 placed in all |

The figures that touch the SRAMs and register files are estimates, because their views are typical only. The
specification's Size section splits the hub's cells by unit and lists what layout adds.

## Status

Closed:

- Both levels sign off, each in a whole run with the release bars, on the release commit. The tile gave 28
  checks passed and the engine 31, the rest not applicable. The same run on commit 1b46da5 closed the design
  (`runs/closure-01-tile.rst`, `runs/closure-01-engine.rst`), with the same layouts and figures.
- The project's own checks passed on the final layouts: floorplan and scan at both levels, utilization,
  channels, SLVT share, the scan shift of all 20 chains, the four-state reset simulation and the flat timing.
- The testbench measures the throughput with its stall cycles by cause, and sweeps each reset across every
  core and fabric cycle of a FIFO transfer at four clock phases, in func and shift timing.
- The hand-off builds and reads back (see below).

Open and weak points:

- The memory views are typical only, so every figure that rests on them is an estimate.
- The tiles' Liberty views are written on the flow's own parasitics, which leaves them about 1.2 ps optimistic
  for hold at the engine's ports. The flat timing on the sign-off parasitics covers the tile edges.
- One surviving mutant at each level is argued to change no output (a crossbar valid bit for one bank and tile,
  and the reset forcing of a clock gate in front of data-only registers). The mutant checks pass with them.
- The bench's weaknesses are listed in `runs/bench-02-throughput-resets.rst`, among them that link and
  back-pressure stalls are shown as zero within a port tolerance of under one cycle.
- The ingress register files take their data without a register, and 891 of the hub's 2,690 hold buffers sit
  within 15 um of a FIFO register file. The twist multiply is the hub's tightest path. Both would need an RTL
  change after the freeze.

The locked limits plan 54,000 cells at the tile and 38,000 at the engine, twice the requirements' estimates; the
size checks pass against them, and the specification gives the built sizes.

The RTL is frozen at commit 3840c50. A later RTL change needs a reason from a report, a review or a failing test,
recorded in `runs/`.

## Use

The test command, run by the landing checks:

    make ci

It runs the sign-off command's function checks (design, bench, coverage, mutants) at both levels, the tile's
flow through global placement with an equivalence proof of its netlist, the engine's flow on the tile's views,
the early sign-off of both placed levels, and the project's floorplan, channel, scan and Vt checks.

    make tile            # tile to GDS, LEF and SS/TT/FF Liberty under build/tile
    make engine          # the tile, then the engine to GDS, LEF and Liberty under build/engine
    make signoff         # both levels from scratch, the sign-off command at each, then the own checks
    make handoff         # the hand-off views of both levels, after make signoff
    make handoff-readback
    make size-report     # cells by unit and what layout added, for the specification
    make pictures        # doc/images from the final layouts

`build/` may be a link to a cache folder. Stages run again only when the content of their inputs changes.
`THREADS` sets the thread count (4 by default), and the layouts are the same at any count.

## Hand-off

`make handoff` writes `build/handoff/tile` and `build/handoff/engine` from the final databases and the last
sign-off runs, and stops unless both gave SIGNOFF PASS. Each folder holds the GDS (the engine's with its tiles
merged in and its memories as empty cells), the LEF, the Liberty views at SS, TT and FF, the final netlist, the
SPEF of each sign-off corner, one stand-alone SDC for each mode and corner with every port budget resolved to a
number, the sign-off verdict and figures (`signoff.txt`), and `MANIFEST.txt` with each file's size and checksum
and the commit. `make handoff-readback` reads the views back in fresh sessions and sets the engine's port slacks
beside the sign-off run's. `doc/integration.rst` is written for the chip's top-level owner.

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
| `designs/`, `signoff/` | sign-off design descriptions and configurations, the locked limits |
| `scripts/` | own checks (floorplan and scan, utilization, channels, Vt share, scan shift, flat timing), hand-off and reports |
| `doc/` | specification, interface, integration notes, design review |
| `runs/` | run table and records |
| `tools/` | everything that names the tools |
