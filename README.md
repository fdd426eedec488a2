# Yerres-DSL twisted-mass hopping engine

The engine applies the inverse twisted term times the Wilson hopping term to one parity of a twisted-mass flavor
doublet, for a block of the local lattice held in on-chip banks. It is one of 32 engines on a lattice QCD node
chip. Eight identical hopping tiles each take one of the eight directions and work on the same output site in
lockstep, and the hub sums their results, applies the twist and streams the result out. It is hardened in ASAP7
at 1.125 GHz as two levels: the tile (`dsl_tile`, 8 copies) and the engine (`dsl_engine`, an L-shaped top with
18 SRAM macros).

<img src="doc/images/engine_placement.png" width="360" alt="Engine placement: the west tile column, the hub band with the spinor and link banks, and the four mirrored tiles in the southeast quarter; the northeast notch is empty">

## Targets and results

This is release 1.1, commit 8c06460. It recovers power and area from release 1.0 (commit 833007b) at the same
clocks, limits and outline. The 1.1 figures come from one run of `make signoff THREADS=8` on a clean checkout of
8c06460 with an empty build folder, which gave SIGNOFF PASS at both levels with the sign-off command's release
bars and passed every own check (`runs/release-02.rst`). The 1.0 figures come from the same command on 833007b
(`runs/release-01.rst`). `runs/recovery-01.rst` records each change and what it gained.

| Target | Specification | Tile 1.0 | Tile 1.1 | Engine 1.0 | Engine 1.1 |
|---|---|---|---|---|---|
| Sign-off verdict | SIGNOFF PASS at both levels | PASS, release bars | PASS, release bars | PASS, release bars | PASS, release bars |
| Core clock setup, func | 889 ps at SS 0.63 V 100 C, 5% OCV, 27 ps uncertainty | +12.3 ps | +17.2 ps | +39.8 ps | +33.9 ps |
| Hold, func and shift | 8 ps uncertainty, at FF and SS | +9.6 FF, +27.4 SS | +7.7 FF, +21.4 SS | +6.8 FF, +24.5 SS | +5.6 FF, +20.9 SS |
| Scan shift setup | 10 ns | +6,801.5 ps | +6,819.9 ps | +739.9 ps | +739.5 ps |
| Flat timing | tile budgets hold across the hierarchy | | | setup +30.4, hold +6.8 | setup +33.8, hold +5.6 |
| Throughput | at most 13.2 cycles a site (k = 3), with bank conflicts | | | 12.29, 64 of 64 sites with a conflict | 12.29, the same |
| Outline | tile at most 5,600 um2 at 60%; engine an L, box at most 137,700 um2 | 5,593.5 um2, 59.9% | 5,593.5 um2, 58.5% | 137,598.8 um2 | 137,598.8 um2 |
| SLVT share | at most 32% at each level | 7.0% | 9.7% | 2.8% | 1.1% |
| Static IR drop | 2% per rail, 0.5% tile and 1.5% engine | 0.24% / 0.26% | 0.32% / 0.32% | 0.94% / 1.06% | 1.25% / 1.21% |
| Power on the workload, TT | 1.1: engine at most 209.8 mW | 9.29 mW | 9.28 mW | 220.8 mW | 173.0 mW |
| Cell area (`cell_area_um2`) | 1.1: below 1.0's at each level | 3,135.71 um2 | 3,064.06 um2 | 8,274.15 um2 | 7,984.91 um2 |
| Placed cells | about 235,000; 1.1: below 213,192 in all | 19,851 | 18,911 | 54,384 hub, 213,192 in all | 51,735 hub, 203,023 in all |
| Hold repair | 1.1: at most half of 1.0's in cells and area | 1,078, 87.95 um2 | 82, 7.57 um2 | 2,690, 198.68 um2 | 69, 5.48 um2 |
| Synthesized cells | estimates 27,000 a tile, 19,000 at the top | 18,028 | 18,028 | 42,203 | 42,112 |
| Scan | full scan and clock gating | 2 chains, 3,321 flops | the same | 20 chains, 35,934 flops | the same, intact after shifting |

IR drop is VDD / VSS. The engine's power counts the tiles and the memories. Of the 47.8 mW saved, 47.4 mW is the
memories' clock power, now gated in the cycles that do not use them. The figures that touch the SRAMs and register
files are estimates, because their views are typical only. The specification's Size section splits the hub's
cells by unit and lists what layout adds.

## Status

Closed:

- Both levels sign off in release 1.1, each in a whole run with the release bars, on the release commit. The
  figures were recorded in `runs/signoff.csv` by a separate `--record` run on the same layouts, because the
  command takes the release bars and `--record` only in separate runs.
- The project's own checks passed on the final layouts: floorplan and scan at both levels, utilization,
  channels, SLVT share, the scan shift of all 20 chains, the four-state reset simulation and the flat timing.
- Every 1.1 target is met: the goals in `signoff/tile.toml` and `signoff/engine.toml` (power and cell area) pass
  in the sign-off runs, and `make size-report` checks the placed cells and the hold repair.
- The hand-off builds and reads back (see below).

Open and weak points:

- The memory views are typical only, so every figure that rests on them is an estimate.
- The sign-off command's RTL check of the engine proves 9,054 of 9,390 register next states and leaves 336 compare
  points, the twist products and the sum's half sums, to 20,000 random cycles, which is not a proof. The project's
  own equivalence run proves every output and macro input pin of the engine, which covers those registers through
  what they drive, but it does not prove them register by register, and no checker here closed them so
  (`runs/equivalence-01-twist.rst`).
- The hub's 7,877 timing repair buffers are unchanged. Most repeat the crossbar's and link feeder's long wires
  through the channels between the banks. The hub's register arrays have no clock gates. Both are left for a
  later revision (`runs/recovery-01.rst`).
- The tiles' Liberty views are written on the flow's own parasitics, which leaves them slightly optimistic for
  hold at the engine's ports. The flat timing on the sign-off parasitics covers the tile edges.
- One surviving mutant at each level is argued to change no output. The mutant checks pass with them.
- The bench's weaknesses are listed in `runs/bench-02-throughput-resets.rst`, among them that link and
  back-pressure stalls are shown as zero within a port tolerance of under one cycle.
- The twist multiply is the hub's tightest path.

The locked limits plan 54,000 cells at the tile and 38,000 at the engine, twice the requirements' estimates; the
size checks pass against them, and the specification gives the built sizes.

The RTL was frozen at commit 3840c50. Release 1.1 changed it twice, each with its reason in `runs/`: the memory
clock gates, and the `done` port falling at a reset request.

## Release 1.0

Release 1.0 stays buildable from its commit:

    git worktree add ../yerres-1.0 833007b
    cd ../yerres-1.0 && make signoff THREADS=8

The sign-off command compares a run with `runs/signoff.csv` of the same checkout, so 1.0's run checks against
1.0's figures.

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
    make size-report     # cells by unit, what layout added with its area, and the 1.1 size goals
    make power-breakdown # power by unit and group from the last sign-off runs
    make hold-causes     # every hold buffer chain by cause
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
