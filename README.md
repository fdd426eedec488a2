# Yerres-DSL twisted-mass hopping engine

The engine applies the inverse twisted term times the Wilson hopping term to one parity of a twisted-mass flavor
doublet, for a block of the local lattice held in on-chip banks. It is one of 32 engines on a lattice QCD node
chip. Eight identical hopping tiles each take one of the eight directions and work on the same output site in
lockstep, and the hub sums their results, applies the twist and streams the result out. It is hardened in ASAP7
at 1.2 GHz (1.125 GHz up to release 1.4) as two levels: the tile (`dsl_tile`, 8 copies) and the engine (`dsl_engine`, an L-shaped top with
18 SRAM macros).

<img src="doc/images/engine_placement.png" width="360" alt="Engine placement: the west tile column, the hub band with the spinor and link banks, and the four mirrored tiles in the southeast quarter; the northeast notch is empty">

## Targets and results

This is release 2.0, the 1.2 GHz speed grade of release 1.4. `clk_core` runs at 833 ps at both levels, and the
function is 1.4's, `long_done` included. The engine drops into 1.4's place on the chip: its outline, pins and
obstructions equal 1.4's LEF (`make lef-compare`), and only the timing views change. ECO 2 is merged into `rtl/`
and `tb/`, so level `engine_eco2` is retired, and the locked bench is 1.4's.

Three RTL changes close the period, each for the path that a run at 833 ps reported (`runs/rtl-01-833ps.rst`).
The tile registers its reset ahead of the fan-out to its clock gates, each lane half selects its link operand
by a register of its own, and the twist keeps each product as two partial products. None adds a stage or a
cycle of latency, so the tile's result schedule, the hub's copy of it and the egress credit are 1.4's. The tile
port budgets were derived again from the hub's measured share on 1.4's layout. The tile grows to 75.60 um so
that it stays at 60% utilization, and the engine's channels absorb the growth inside the same L. One cell of the
tile is swapped in the ECO stage for a via rule that the router does not model.

The 2.0 figures were recorded by whole `--record` runs on the layouts of 995c66f, which gave SIGNOFF PASS at
`tile` and `engine`. One run of `make signoff THREADS=8` on a clean checkout of the release commit 2e20d61 with an
empty build folder then gave SIGNOFF PASS at both levels with the sign-off command's release bars and passed every
own check in 2,066 s, on layouts byte for byte those of the record runs (`runs/release-06.rst`). The 1.4 figures
come from the same command on 0ffaee3 (`runs/release-05.rst`), where the engine was level `engine_eco2`.

| Target | Specification | Tile 1.4 | Tile 2.0 | Engine 1.4 | Engine 2.0 |
|---|---|---|---|---|---|
| Sign-off verdict | SIGNOFF PASS at every level | PASS, release bars | PASS, release bars | PASS, release bars | PASS, release bars |
| Core clock | 889 ps in 1.4, 833 ps in 2.0, at SS 0.63 V 100 C, 5% OCV, 27 ps uncertainty | 889 ps | 833 ps | 889 ps | 833 ps |
| Setup, func SS | at least 0 | +10.8 ps | +20.7 ps | +29.9 ps | +8.1 ps, a scan input in func mode; +9.8 ps flat |
| Hold, func and shift | 8 ps uncertainty, at FF and SS | +3.3 FF, +19.9 SS | +7.6 FF, +25.8 SS | +4.6 FF, +8.0 SS | +3.9 FF, +12.7 SS |
| Flat timing | tile budgets hold across the hierarchy, SS and FF | | | setup +29.5, hold +4.5 | setup +9.8, hold +3.9 |
| Worst spinor path into a tile | every `spin_*` end at SS, flat | | | | +89.7 ps, hub share 558.3 ps of the 615 ps budget |
| Throughput | at most 12.45 cycles and 10.38 ns a site in 2.0; the locked bound | | | 12.28 cycles, 10.92 ns | 12.292 cycles, 10.24 ns |
| Energy a site | workload power times site time, at most 1.958 nJ | | | 1.901 nJ | 1.885 nJ |
| Power on the workload, TT | at most 209.8 mW | 9.36 mW | 10.15 mW | 174.11 mW | 184.06 mW |
| Cell area (`cell_area_um2`), spares included | 2.0: at most 5% above 1.4 (tile 3,238.7, engine 8,662.2 um2) | 3,084.52 um2 | 3,146.68 um2 | 8,249.76 um2 | 8,462.71 um2 |
| Hold repair cells | 2.0: tile at most 156, hub at most 630 | 79 | 141 | 609 | 614 |
| Utilization | tile 60% | 58.9% | 58.8% | | |
| Outline | tile at most 5,800 um2 at 60%; engine 1.4's L | 74.79 um, 5,593.5 um2 | 75.60 um, 5,715.4 um2 | 137,598.8 um2 | 137,598.8 um2, LEF equal to 1.4's |
| Spare cells | 0.5 to 2%; every cell within 20 um (tile) or 30 um (hub) of a cluster | 192, 1.01%, 12.9 um | 192, 0.96%, 13.0 um | 516, 0.96%, 28.6 um | 564, 1.00%, 25.9 um |
| Fabric register latency | at most 170 ps at SS | | | 122.9 ps | 128.3 ps |
| Static IR drop | 0.5% tile, 1.5% engine | 0.29% | 0.32% | 0.86% | 0.61% |
| SLVT share | at most 32% | 9.8% | 11.6% | 3.4% | 6.9% |
| Alternating twist selections | within one cycle a run | | | 0.17 cycles a run | 0.00 cycles a run |
| Placed cells | about 235,000 | 19,052 | 20,018 | 53,743 hub, 206,159 in all | 56,345 hub, 216,489 in all |
| Scan | full scan and clock gating | 2 chains, 3,353 flops | 2 chains, 3,360 flops | 20 chains, 36,582 flops | 20 chains, 36,757 flops |

IR drop is the worse rail. The engine's power counts the tiles and the memories; its hold, area, latency and
spare figures are the hub's. The figures that touch the SRAMs and register files are estimates, because their
views are typical only. The engine's worst setup end is a scan input timed in func mode with the fabric ports'
500 ps budget; its worst register-to-register end is in the flat timing. The hold repair counts are by cause in
`make hold-causes`: the tile's 141 are 116 on 90 port ends and 25 scan hops, and the hub's 614 are 262 at ports
(the 256 `in_data` delay cells among them), 313 at memory pins, 19 scan hops and 20 others.

To rebuild release 1.4 as it was released:

    git worktree add ../yerres-1.4 0ffaee3
    cd ../yerres-1.4 && make signoff THREADS=8

## Status

Closed:

- Both levels sign off at 833 ps in one whole run with the release bars on the release commit. The figures were
  recorded in `runs/signoff.csv` by separate whole `--record` runs on the same layouts, because the command takes
  the release bars and `--record` only in separate runs.
- The engine's LEF equals release 1.4's in outline, pins and obstructions, and the tile's pin rows (names,
  layers, sizes, order and steps) equal 1.4's; each comparison is seen to fail on a cut copy (`make lef-compare`,
  `make lef-compare-cut`).
- The locked 1.4 bench passes unchanged on the RTL and in the sign-off command's gate simulation of each netlist.
  The reset check passes on the RTL and on both final netlists at 833 ps (`runs/reset-01-netlist.rst`).
- The mutant draw over the units that 2.0 changed (the tile, the twist, the top and the ingress feeder, every
  other unit simulated as written) is caught in full: 50 of 50, one more proved equivalent (`make
  mutants-changed`, in CI). Of the new lines only the tile's reset register was drawn.
- A load with a row count of 0 is specified and tested, a test shows that no run is accepted while the core is
  in reset, and the ingress FIFO's own bench holds its read enable and stage gate enables low when no word
  moves, each seen to fail on its mutant (`runs/bench-03-survivors.rst`).
- `make handoff-readback` passes on the release build: both levels are handed off from their own builds, the LEF
  and GDS read back equal, and the engine's netlist with its SPEF reads back equal to sign-off within 0.001 ps in
  both modes.
- Every own check passed on the 2.0 layouts: floorplan and scan, utilization, channels, Vt share, the scan shift
  of all 20 chains, spares with their cut, the fabric clock tree, flat timing with the split of every tile input
  path, and the LEF comparison.

Open and weak points:

- The engine's setup margin is thin at its scan inputs: +8.1 ps at `scan_in[14]` into the far tile in func mode,
  +9.8 ps in the flat timing, against +29.9 ps in 1.4. Its register-to-register ends are at +27 ps or more in the
  flat timing.
- The whole engine places 216,489 cells, 1.5% over the size report's goal of release 1.0's 213,192, because
  timing repair at 833 ps added cells to both levels. `make size-report` fails on it, the area goals hold.
- A run accepted while the core is in reset (the ingress feeder's hold stuck at 0) changes no port, since the core
  reset clears it before any word leaves. Only the run checker bound in the project's own runs catches it
  (`make engine-cases`), and the FIFO's two enables stuck on are caught only by its bench's bound checkers. Sign-off's
  benches may not look into the design, so these stay listed misses for its mutant draws.
- The netlist reset check runs at zero delay but for the flops' 10 ps, with no SDF, and only `done` has a cut. It
  passes on the 2.0 netlists. The base netlists of 1.3 and 1.4 lack `long_done`, which 1.4 added only at the ECO
  level, and the run of 1.3 that stopped after 24 of 48 words was not reproduced (`runs/reset-01-netlist.rst`).
- The tile's hold repair rose from 79 to 141 cells, 116 of them at the input ports; its bar of 156 is the
  measured count with a tenth more, not a count derived before layout. The area goals and this bar changed in
  two commits, not in one.
- The cases bench leans on timing assumptions: its check that a load of no rows waits behind a run needs more
  than 20 core cycles (40.5 measured), and its reset sweep assumes the ingress crossing's latency
  (`runs/bench-03-survivors.rst`).
- The integration notes derive the ingress latencies in ns from their cycle counts; `make integration-figures`
  does not measure them.
- No placement rule holds the bank data and hold registers or the stall replicas; timing-driven placement puts
  them near the tiles' ports and on the hub edge facing each tile, and the flat timing covers their paths.
- The memory views are typical only, so every figure that rests on them is an estimate.
- The sign-off command's RTL check proves the twist's partial products and the sum's half sums only on random
  runs.
- OpenSTA as installed passes no rising edge through the kit's clock gates while their test pin is held high;
  sign-off, the flat timing and the hand-off SDC writer read the sequential libraries with that condition removed
  (`runs/handoff-02-shift-gates.rst`).
- The hub's timing repair buffers and its ungated register arrays are unchanged since 1.1, and the tiles'
  Liberty views are slightly optimistic for hold at the engine's ports; the flat timing covers it.

The locked limits plan 54,000 cells at the tile and 38,000 at the engine, twice the requirements' estimates; the
size checks pass against them, and the specification gives the built sizes.

The RTL was frozen at commit 3840c50. Release 1.1 changed it twice, release 1.2 as an ECO, release 1.3 by the
merge of that ECO and the ingress stage, release 1.4 as a metal-only ECO, and release 2.0 by the merge of that
ECO and the three changes for 833 ps, each with its reason in `runs/`.

## Older releases

A checkout of an older release's commit rebuilds it as released. Release 1.4 is built above; 1.3 to 1.0:

    git worktree add ../yerres-1.3 5b5e7c6
    cd ../yerres-1.3 && make signoff THREADS=8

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
levels, the project's floorplan, channel, scan and Vt checks, the clock tree check's cut, the LEF
comparison's cut and the mutant draw over the units that 2.0 changed.

    make tile            # tile to GDS, LEF and SS/TT/FF Liberty under build/tile
    make engine          # the tile, then the engine to GDS, LEF and Liberty under build/engine
    make eco1            # the functional ECO tooling of release 1.2 (resynthesis and cone copy)
    make signoff         # every level from scratch, the sign-off command at each, then the own checks
    make handoff         # the hand-off views of both levels, after make signoff
    make handoff-readback
    make size-report     # cells by unit, what layout added with its area, and the hold repair goals
    make lef-compare     # the engine's LEF against 1.4's and the tile's pin rows against 1.4's
    make mutants-changed # sign-off's mutant draw over the units that release 2.0 changed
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
| `tb/` | the reference model and the engine testbench of 1.4 (locked), the engine's cases bench, the ingress FIFO's bench, the reset check |
| `constraints/` | SDC by level and mode |
| `flow/` | floorplan, grid, scan, placement, clock tree, routing, finishing and ECO scripts; `engine/abstract_1.4.lef` the engine's abstract that 2.0 keeps; `eco1/` the functional ECO stages of 1.2 |
| `eco/` | no patch: release 2.0 merged release 1.4's patches into the sources |
| `designs/`, `signoff/` | sign-off design descriptions and configurations, the locked limits |
| `scripts/` | own checks (floorplan and scan, utilization, channels, Vt share, scan shift, flat timing), hand-off and reports |
| `doc/` | specification, interface, integration notes, design review |
| `tests/` | cut copies and patches for the project's checks (`cases/`), release 1.4's tile abstract (`fixtures/`) |
| `runs/` | run table and records |
| `tools/` | everything that names the tools |
