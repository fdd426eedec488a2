# Yerres-DSL twisted-mass hopping engine

The engine applies the inverse twisted term times the Wilson hopping term to one parity of a twisted-mass flavor
doublet, for a block of the local lattice held in on-chip banks. It is one of 32 engines on a lattice QCD node
chip. Eight identical hopping tiles each take one of the eight directions and work on the same output site in
lockstep, and the hub sums their results, applies the twist and streams the result out. It is hardened in ASAP7
at 1.125 GHz as two levels: the tile (`dsl_tile`, 8 copies) and the engine (`dsl_engine`, an L-shaped top with
18 SRAM macros).

<img src="doc/images/engine_placement.png" width="360" alt="Engine placement: the west tile column, the hub band with the spinor and link banks, and the four mirrored tiles in the southeast quarter; the northeast notch is empty">

## Targets and results

Main is release 2.0 under way: the 1.2 GHz speed grade of the same engine, `clk_core` at 833 ps at both levels,
with 1.4's function and an engine that drops into 1.4's place on the chip with the same outline, pins and LEF.
Its first step merged ECO 2 into `rtl/`, `tb/` and `models/` and retired level `engine_eco2`; the constraints
hold `clk_core` at 833 ps. No 2.0 layout is signed off yet, so the figures below are those of release 1.4
(commit 0ffaee3), which `git worktree add ../yerres-1.4 0ffaee3` rebuilds.

Release 1.4 It adds configuration bit 69, `long_done`, which holds the `done` output for a second
`clk_core` cycle, so that the node's event unit, which samples `done` at every second edge, sees every pulse.
With the bit clear, `done` is release 1.3's pulse bit for bit. The change is a metal-only ECO on the 1.3
engine, level `engine_eco2`, built from 15 cells of four spare clusters with new wiring on M2 to M5 alone
(`runs/eco-02-long-done.rst`). The tile, the 1.3 engine and the sources in `rtl/`, `tb/` and `models/` are those
of release 1.3, and the change's RTL, model and bench edits are the patches in `eco/`.

The 1.4 figures come from one run of `make signoff THREADS=8` on a clean checkout of 0ffaee3 with an
empty build folder, which gave SIGNOFF PASS at `tile`, `engine` and `engine_eco2` with the sign-off command's
release bars and passed every own check (`runs/release-05.rst`). The 1.3 figures come from the same command on
5b5e7c6 (`runs/release-04.rst`). The tile of 1.4 is that of 1.3.

| Target | Specification | Tile 1.3 and 1.4 | Engine 1.3 | Engine 1.4 (ECO) |
|---|---|---|---|---|
| Sign-off verdict | SIGNOFF PASS at every level | PASS, release bars | PASS, release bars | PASS, release bars |
| Core clock setup, func | 889 ps at SS 0.63 V 100 C, 5% OCV, 27 ps uncertainty | +10.8 ps | +29.7 ps | +29.9 ps |
| Hold, func and shift | 8 ps uncertainty, at FF and SS | +3.3 FF, +19.9 SS | +4.5 FF, +7.4 SS | +4.6 FF, +8.0 SS |
| ECO paths | 1.4: not the engine's worst | | | setup at least +372.9 ps SS, hold at least +19.1 ps FF |
| Metal-only change | 1.4: no cell added, removed, resized or moved; V5 and above unchanged | | | 0, 0, 0, 0; unchanged |
| Flat timing | tile budgets hold across the hierarchy | | setup +29.3, hold +4.4 | setup +29.5, hold +4.5 |
| Throughput | at most 13.2 cycles a site (k = 3), with bank conflicts | | 12.28 | 12.28 |
| Alternating twist selections | within one cycle a run of one selection | | 0.17 cycles a run | 0.17 cycles a run |
| Fabric register latency | 1.3: at most 170 ps at SS | | 122.9 ps SS, 68.8 ps FF | unchanged |
| Hold repair cells | 1.3: tile at most 82; hub at most 630 | 79 | 609 | 609 |
| Spare cells | 0.5 to 2% of placed cells; every cell within 20 um (tile) or 30 um (hub) of a cluster | 192 in 16 clusters, 1.01%, 12.9 um | 516 in 43 clusters, 0.96%, 28.6 um | 15 in use, 39 clusters complete, 39.4 um to them (not judged) |
| Outline | tile at most 5,600 um2 at 60%; engine an L, box at most 137,700 um2 | 5,593.5 um2, 58.9% | 137,598.8 um2 | 137,598.8 um2 |
| SLVT share | at most 32% at each level | 9.8% | 3.4% | 3.4% |
| Static IR drop | 2% per rail, 0.5% tile and 1.5% engine | 0.29% | 0.86% | 0.86% |
| Power on the workload, TT | at most 209.8 mW | 9.36 mW | 174.11 mW | 174.11 mW |
| Cell area (`cell_area_um2`), spares included | 1.3: at most 1.0's, tile 3,135.71 um2, engine 8,274.15 um2 | 3,084.52 um2 | 8,249.76 um2 | 8,249.76 um2 |
| Placed cells | about 235,000 | 19,052 | 53,743 hub, 206,159 in all | the same |
| Scan | full scan and clock gating | 2 chains, 3,353 flops | 20 chains, 36,582 flops | the same chains |

IR drop is the worse rail. The engine's power counts the tiles and the memories; its hold, area, latency and spare
figures are the hub's. The figures that touch the SRAMs and register files are estimates, because their views are
typical only. The hold repair cells of 1.3 include the 256 delay cells that serve as the port buffers of `in_data`,
and the bar of 630 is 1.1's 69 plus one for each of the 304 register-file inputs on `clk_fab` and one for each of
the 257 stage flops (`make hold-causes`, `make size-report`). The ECO paths are the ends of the three new
registers and of the done register, timed on sign-off's parasitics by the flat timing. On an ECO layout the
spare check judges the used cells against the stage's list and reports the reach to the clusters still complete;
the reach bars belong to the base layout.

`make` on this release rebuilds the 1.3 tile and engine byte for byte before the ECO. To rebuild release 1.3 as
it was released:

    git worktree add ../yerres-1.3 5b5e7c6
    cd ../yerres-1.3 && make signoff THREADS=8

## Status

Closed:

- All three levels sign off in release 1.4, in one whole run with the release bars on the release commit. The
  figures were recorded in `runs/signoff.csv` by separate whole `--record` runs on the same layouts (1.3's for
  the tile and the engine), because the command takes the release bars and `--record` only in separate runs.
- The ECO is metal-only: sign-off's `[frozen]` check finds no cell added, removed, resized or moved, the ports,
  pins, outline, placement and base layers unchanged, and no change in the wiring of V5 to V9 and the pad layer.
  The spares keep their names, and sign-off's equivalence and RTL checks pass on the ECO's netlist.
- The project's own checks passed on every final layout: floorplan and scan, utilization (tile), channels, SLVT
  share, the scan shift of all 20 chains, the four-state reset simulation on the RTL of 1.3 and of the ECO, the
  flat timing with the ECO's own ends, the spare cells at both levels and on the ECO layout with its list, each
  with its cut, and the fabric clock tree.
- The locked release 1.3 bench passes unchanged on the ECO's RTL and in the sign-off command's gate simulation of
  its netlist. The patched bench adds the `long_done` test (setting and resets, back-to-back shortest runs,
  resets in either cycle of a pulse, configurations that meet a pending pulse, and a half-rate sampler at both
  phases), each part checked against the model and each seen to fail on a faulty copy (`make long-done-bench-cut`).
- `make handoff-readback` passes: the hand-off of 1.4 is built from the ECO level, and its spare list marks the
  15 cells in use.

Open and weak points:

- The memory views are typical only, so every figure that rests on them is an estimate.
- The sign-off command's RTL check proves the twist products and the sum's half sums only on random runs
  (`runs/equivalence-01-twist.rst`).
- The fabric memories are clocked only about 5 ps ahead of the fabric registers at SS, so the register files'
  inputs on `clk_fab` take 307 delay cells; the stage's inputs take 256 more, as port buffers. Every hold count
  and latency moved by tens of cells and picoseconds between layouts that differed only a little, because the tree
  came out with a different depth each time (`runs/base-01-spares-ingress.rst`).
- The hub's cell area is 24.4 um2 under its bar, within the spread between such layouts.
- The ECO's mutant draw leaves two survivors in code that 1.3 already had: a load whose row count is 0, which
  the specification does not define, and a run accepted during reset, which the core reset clears four cycles
  later. The reset check fails on the synthesized netlists of both 1.3 and 1.4 (the run stops after 24 of 48
  words) for a cause not found, so it stands on the RTL only.
- The hub keeps 39 complete spare clusters; the worst reach from a logic cell to one of them is 39.4 um.
- OpenSTA as installed passes no rising edge through the kit's clock gates while their test pin is held high,
  which in shift mode leaves the flops and memories behind all 40 hub gates and the 11 gates of each tile
  untimed. Sign-off, the flat timing and the session that writes the hand-off SDC read the sequential libraries
  with the condition that causes this removed. The shift-mode hand-off SDCs set those test pins to don't care for
  integrators on the kit's own libraries, and the read-back uses those libraries. With that,
  `make handoff-readback` passes, and the engine's netlist read-back equals sign-off in both modes
  (`runs/handoff-02-shift-gates.rst`). On the release 1.3 commit it failed on five shift-mode figures.
- The ingress FIFO's mutant draw leaves two survivors that only power shows: a read enable and a stage gate's
  enable stuck on. The FIFO holds 130 words when the core side is not taking them, two in its output slots.
- The hub's timing repair buffers and its ungated register arrays are unchanged since 1.1.
- The tiles' Liberty views are slightly optimistic for hold at the engine's ports; the flat timing covers it.
- The hub's tightest setup path is the sum's adder from `u_sum.capture_part` to `u_sum.half_sum` (+29.9 ps at SS
  in 1.4); the twist multiply comes close behind.

The locked limits plan 54,000 cells at the tile and 38,000 at the engine, twice the requirements' estimates; the
size checks pass against them, and the specification gives the built sizes.

The RTL was frozen at commit 3840c50. Release 1.1 changed it twice, release 1.2 as an ECO, release 1.3 by the
merge of that ECO and the ingress stage, and release 1.4 as a metal-only ECO whose RTL change stays a patch, each
with its reason in `runs/`.

## Older releases

A checkout of an older release's commit rebuilds it as released. Release 1.3 is built above; 1.2, 1.1 and 1.0:

    git worktree add ../yerres-1.2 79a3609
    cd ../yerres-1.2 && make signoff THREADS=8

    git worktree add ../yerres-1.1 8c06460
    cd ../yerres-1.1 && make signoff THREADS=8

    git worktree add ../yerres-1.0 833007b
    cd ../yerres-1.0 && make signoff THREADS=8

The sign-off command compares a run with `runs/signoff.csv` of the same checkout, so each release's run checks
against its own figures.

## Use

The test command, run by the landing checks:

    make ci

It runs the sign-off command's function checks (design, bench, coverage, mutants) at the tile and the engine,
the `long_done` test's cuts (`make long-done-bench-cut`), the engine's second bench of loads of no rows and runs
offered during a reset with its cuts (`make engine-cases`, `make engine-cases-cut`), the ingress FIFO's own bench
with its cuts and its mutant draw, the tile's flow through global placement with an
equivalence proof of its netlist, the engine's flow on the tile's views, the early sign-off of both placed
levels, and the project's floorplan, channel, scan and Vt checks and the clock tree check's cut.

    make tile            # tile to GDS, LEF and SS/TT/FF Liberty under build/tile
    make engine          # the tile, then the engine to GDS, LEF and Liberty under build/engine
    make eco1            # the functional ECO tooling of release 1.2 (resynthesis and cone copy)
    make signoff         # every level from scratch, the sign-off command at each, then the own checks
    make handoff         # the hand-off views of both levels, after make signoff
    make handoff-readback
    make size-report     # cells by unit, what layout added with its area, and the hold repair goals
    make ingress-bench   # the ingress FIFO's own bench
    make engine-cases    # the engine's second bench, with the run checker bound in the gather
    make power-breakdown # power by unit and group from the last sign-off runs
    make hold-causes     # every hold buffer chain by cause
    make pictures        # doc/images from the final layouts

`build/` may be a link to a cache folder. Stages run again only when the content of their inputs changes.
`THREADS` sets the thread count (4 by default), and the layouts are the same at any count.

## Hand-off

`make handoff` writes `build/handoff/tile` and `build/handoff/engine` from the final databases and the last
sign-off runs, and stops unless both gave SIGNOFF PASS. Each folder holds the list of spare cells, the GDS (the
engine's with its tiles merged in and its memories as empty cells), the LEF, the Liberty views at SS, TT and FF,
the final netlist, the SPEF of each sign-off corner, one stand-alone SDC for each mode and corner with every port
budget resolved to a number, the sign-off verdict and figures (`signoff.txt`), and `MANIFEST.txt` with each file's
size and checksum and the commit. `make handoff-readback` reads the views back in fresh sessions and sets the
engine's port slacks beside the sign-off run's. `doc/integration.rst` is written for the chip's top-level owner.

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
| `tb/` | the reference model and the engine testbench of 1.4, the ingress FIFO's bench, the reset check |
| `constraints/` | SDC by level and mode |
| `flow/` | floorplan, grid, scan, placement, clock tree, routing, finishing and ECO scripts; `eco1/` the functional ECO stages of 1.2 |
| `eco/` | no patch: release 2.0 merged release 1.4's patches into the sources |
| `designs/`, `signoff/` | sign-off design descriptions and configurations, the locked limits |
| `scripts/` | own checks (floorplan and scan, utilization, channels, Vt share, scan shift, flat timing), hand-off and reports |
| `doc/` | specification, interface, integration notes, design review |
| `runs/` | run table and records |
| `tools/` | everything that names the tools |
