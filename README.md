# Yerres-DSL twisted-mass hopping engine

The engine applies the inverse twisted term times the Wilson hopping term to one parity of a twisted-mass flavor
doublet, for a block of the local lattice held in on-chip banks. It is one of 32 engines on a lattice QCD node
chip. Eight identical hopping tiles each take one of the eight directions and work on the same output site in
lockstep, and the hub sums their results, applies the twist and streams the result out. It is hardened in ASAP7
at 1.2 GHz as three sign-off levels: the tile (`dsl_tile`, 8 copies), the engine in the L outline of the first
node chip (`engine`), and the same engine in the rectangle of a second node chip (`engine_rect`). Both engine
levels lay out the same top, `dsl_engine`, with 18 SRAM macros.

<img src="doc/images/engine_placement.png" width="330" alt="The L: the west tile column, the hub band with the spinor and link banks, and the four mirrored tiles in the southeast quarter; the northeast notch is empty"> <img src="doc/images/engine_rect_placement.png" width="260" alt="The rectangle: the west and east tile columns facing the hub band, with the FIFO row at the south end, two rows of spinor banks and the link row">

## Targets and results

This is release 2.1. It adds level `engine_rect`, the engine for a node chip that keeps its torus-link controller
outside the row of engines, so that its engine slot is a plain rectangle of 303.264 x 347.76 um. The rectangle
lays out 2.0's netlist with 2.0's tile views, constraints, port budgets and bench on a floorplan of its own
(`flow/engine_rect/`), and runs the L's stages from global placement on. Its ECO stage adds two steps to the
L's: a slew repair of the scan enable tree, which both modes hold constant so that no repair saw it, and a hold
recovery that removes delay cells the routed layout no longer needs. The tile and the L are release 2.0's and
unchanged.

The figures come from whole `--record` runs of the sign-off command: the tile's and the L's from release 2.0's
record runs, and the rectangle's from the run on the layout of c533ea4. The 2.1 build of the tile and the L
equals a build of the 2.0 release commit byte for byte (below), and the release run's record check found every
level's figures within the command's tolerance of those records. One run of `make signoff THREADS=8` on a clean checkout of the release commit ae8c340
with an empty build folder then built all three levels from RTL, gave SIGNOFF PASS at `tile`, `engine` and
`engine_rect` with the sign-off command's release bars, and passed every own check at both engines in 5,895 s
(`runs/release-07.rst`).

| Target | Specification | Tile | Engine, L (2.0) | Engine, rectangle (2.1) |
|---|---|---|---|---|
| Sign-off verdict | SIGNOFF PASS at every level | PASS, release bars | PASS, release bars | PASS, release bars |
| Core clock | 833 ps at SS 0.63 V 100 C, 5% OCV, 27 ps uncertainty | 833 ps | 833 ps | 833 ps |
| Setup, func SS | at least 0 | +20.7 ps | +8.1 ps, a scan input in func mode | +30.0 ps, `u_sum.half_sum` to `u_sum.sum_data` |
| Hold, func and shift | 8 ps uncertainty, at FF and SS | +7.6 FF, +25.8 SS | +3.9 FF, +12.7 SS | +3.8 FF, +16.7 SS |
| Flat timing | tile budgets hold across the hierarchy, SS and FF | | setup +9.8, hold +3.9 | setup +27.1, hold +3.9 |
| Worst spinor hub share | every `spin_*` end within its 615 ps budget at SS, flat | | 558.3 ps, +89.7 ps at `u_tile_6` | 565.4 ps, +75.7 ps at `u_tile_3` |
| Global route at placement | overflow no worse than the L's | | 45 gcell edges, setup +16.3 ps | 27 gcell edges, setup +48.9 ps |
| Throughput | at most 12.45 cycles and 10.38 ns a site | | 12.292 cycles, 10.24 ns | 12.292 cycles, 10.24 ns |
| Energy a site | workload power times site time, at most 1.958 nJ | | 1.885 nJ | 1.881 nJ |
| Power on the workload, TT | at most 209.8 mW | 10.15 mW | 184.06 mW | 183.69 mW |
| Hub cell area (`cell_area_um2`), spares included | tile 3,238.7, engine 8,662.2 um2 | 3,146.68 um2 | 8,462.71 um2 | 8,415.96 um2 |
| Hold repair cells | tile at most 156, hub at most 630 | 141 | 614 | 622 |
| Outline | tile at most 5,800 um2; L as 1.4; rectangle 105,500 um2 | 75.60 um, 5,715.4 um2 | 1.4's L, LEF equal | 303.264 x 347.76 um, 105,463.1 um2 |
| Tile channels | at most 10 um | | 7.78 and 8.64 um | 8.64 um |
| Spare cells | 0.5 to 2%; every cell within 20 um (tile) or 30 um (hub) of a cluster | 192, 0.96%, 13.0 um | 564, 1.00%, 25.9 um | 624, 1.12%, 27.8 um |
| Fabric register latency | at most 170 ps at SS | | mean 128.3 ps | mean 129.6 ps, at most 137.5 ps |
| Clock insertion and skew, hub registers SS | | 176.0 ps, 11.9 ps | `clk_core` 420.7 ps, 24.7 ps | `clk_core` 428.7 ps, 33.5 ps |
| Static IR drop | 0.5% tile, 1.5% engine | 0.32% | 0.61% | 0.83% |
| SLVT share | at most 32% | 11.6% | 6.9% | 4.1% |
| Stall replicas on the facing hub edge | | | 6 of 8 | 8 of 8 |
| Placed cells | about 235,000; whole engine at most 227,313 | 20,018 | 56,345 hub, 216,489 in all | 55,738 hub, 215,882 in all |
| Scan | full scan and clock gating | 2 chains, 3,360 flops | 20 chains, 36,757 flops | 20 chains, 36,767 flops |

IR drop is the worse rail. The engines' power counts the tiles and the memories, and their hold, area, latency
and spare figures are the hub's. The figures that touch the SRAMs and register files are estimates, because their
views are typical only. The hold repair counts are by cause in `make hold-causes`: the rectangle's 622 are 261 at
ports (the 256 `in_data` delay cells among them), 318 at memory pins, 16 scan hops and 27 others.

The rectangle's macro plan keeps the L's order (FIFO row over the ingress and egress pins, two rows of spinor
banks as mirrored pairs facing the two crossbar channels, the link row), which leaves a 41.28 um corridor
between the spinor rows against the L's 54 um. It was accepted at its first placed run, whose global route
overflowed on fewer gcell edges than the L's from the same stages (`runs/rect-01-macro-plan.rst`,
`make route-probe`). The derivation of the outline, columns, corridor and strips is in the specification
(Rectangular derivative).

The L and the tile are unchanged: `make release-compare` finds the tile's final DEF, LEF, GDS and three Liberty
views and the L's DEF, LEF and GDS of the 2.1 release build equal to a build of release 2.0 (commit 2e20d61,
`make engine THREADS=8`), byte for byte, GDS files but for their date records. The release build's rectangle (DEF, LEF and netlist) is byte for byte
the layout whose figures were recorded.

To rebuild release 2.0 as it was released:

    git worktree add ../yerres-2.0 2e20d61
    cd ../yerres-2.0 && make signoff THREADS=8

## Status

Closed:

- All three levels sign off at 833 ps in one whole run with the release bars on the release commit, and every
  own check passes at both engines. The figures were recorded in `runs/signoff.csv` by separate whole `--record`
  runs, because the command takes the release bars and `--record` only in separate runs.
- The rectangle's outline, columns and macro plan: 303.264 x 347.76 um under the die-area goal, channels of 8.64
  um, every tile facing the hub along x, global route at placement better than the L's.
- The rectangle's pins: the south row of 391 fabric ports keeps the L's order, layers, sizes and steps at an
  offset of its own (`make lef-compare`, with its cut in CI).
- The rectangle's own checks: floorplan and scan with a rectangle mode (the L's verdicts unchanged, `make
  floorplan-cut`), channels, Vt share, spares, scan shift of all 20 chains, fabric tree, the reset check on its
  final netlist, the stall replicas (`make stall-replicas`, with a cut), flat timing at SS and FF with the split
  of every tile input, and the size report.
- The size report's placed-cell goal is now release 2.0's count plus 5% (227,313 for the whole engine) in place of
  release 1.0's 213,192, which 2.0's timing repair passed by 1.5%. It holds at both engines.
- The tile and the L equal release 2.0's build (`make release-compare`, with its cut in CI).
- `make handoff` and `make handoff-readback` cover the rectangle, and the integration notes have a section for its
  chip.
- Carried from 2.0: the L's LEF equals release 1.4's, the locked 1.4 bench passes on the RTL and in the gate
  simulation of every netlist, the reset check passes on the final netlists at 833 ps, and the mutant draw over
  the units that 2.0 changed is caught in full (`make mutants-changed`).

Open and weak points:

- The rectangle's hold at FF is as thin as the L's: +3.8 ps in sign-off and +3.9 ps flat, on a scan hop in the
  link feeder. Its hub hold repair of 622 cells leaves 8 under the bar, after the ECO stage's hold recovery
  removed 20 of the 642 that the L's stages left.
- The rectangle's static drop is 0.83% against the L's 0.61%, within the 1.5% of the engine. The same bump model
  gives it 42 bumps a rail against the L's 52 and 37.
- The rectangle's worst spinor hub share (565.4 ps, a bank select into `u_tile_3`) is 7 ps longer than the L's,
  within the 615 ps budget by 49.6 ps of hub share and +75.7 ps of slack.
- No placement rule holds the bank data and hold registers. Timing-driven placement puts them in the crossbar
  channels and the corridor beside their banks at both engines, and the flat timing covers their paths. The
  stall replicas have a check now, which the rectangle passes in full and the L's 2.0 layout in six of eight
  (`u_tile_0`'s and `u_tile_3`'s stand on the facing edge but beside the channel next to their tile).
- The rectangle's scan enable repair and hold recovery are ECO steps of its own. The L's stages have the same
  blind spot for the scan enable tree's slew, which its 2.0 layout passes.
- CI takes 1,650 s, over the aim of about 20 minutes (763 s in 2.0). The rectangle's flow to placement, its
  early sign-off and the equivalence proofs add a few minutes; the three mutant draws of the sign-off command
  take most of the run, and no run was made to shorten them.
- The engine's setup margin is thin at its scan inputs in the L: +8.1 ps at `scan_in[14]` in func mode.
- The tile's hold bar of 156 is its measured 141 with a tenth more, not a count derived before layout, and 2.0
  changed the area goals and that bar in two commits, not one.
- A run accepted while the core is in reset and the ingress FIFO's two enables stuck on are caught only by the
  project's own bound checkers, so they stay listed misses for sign-off's mutant draws.
- The netlist reset check runs at zero delay but for the flops' 10 ps, with no SDF, and only `done` has a cut.
- The cases bench leans on timing assumptions (a load of no rows waits more than 20 core cycles, and the reset
  sweep assumes the ingress crossing's latency), and the integration notes derive the ingress latencies in ns
  from their cycle counts.
- The memory views are typical only, so every figure that rests on them is an estimate. The sign-off command's
  RTL check proves the twist's partial products and the sum's half sums only on random runs. OpenSTA as
  installed passes no rising edge through the kit's clock gates while their test pin is held high, which our
  sessions mend by reading the libraries with that condition removed. The tiles' Liberty views are slightly
  optimistic for hold at the engine's ports, which the flat timing covers.

The locked limits plan 54,000 cells at the tile and 38,000 at each engine, twice the requirements' estimates; the
size checks pass against them, and the specification gives the built sizes.

The RTL was frozen at commit 3840c50 and last changed by release 2.0 (9769d39). Release 2.1 changes no RTL, bench
or constraint.

## Older releases

A checkout of an older release's commit rebuilds it as released. Release 2.0 is built above; 1.4 to 1.0:

    git worktree add ../yerres-1.4 0ffaee3
    cd ../yerres-1.4 && make signoff THREADS=8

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
with its cuts and its mutant draw, the flow of the tile and of both engines through global placement with an
equivalence proof of each netlist there, the early sign-off of all three placed levels, the project's floorplan
(with the rectangle's cut), channel, scan and Vt checks, the clock tree check's cut, the LEF comparison's cut,
the release comparison's cut and the mutant draw over the units that 2.0 changed. It passed on a clean clone of
24cd616 with an empty HOME in 1,650 s on an otherwise idle machine, over the requirements' aim of about 20
minutes; the sign-off command's mutant draws take about 14 of those minutes.

    make tile            # tile to GDS, LEF and SS/TT/FF Liberty under build/tile
    make engine          # the tile, then the L to GDS, LEF and Liberty under build/engine
    make engine_rect     # the tile, then the rectangle under build/engine_rect, on the L's netlist
    make route-probe     # global route of both engines' placements: overflow, congestion maps, timing
    make eco1            # the functional ECO tooling of release 1.2 (resynthesis and cone copy)
    make signoff         # every level from scratch, the sign-off command at each, then the own checks
    make handoff         # the hand-off views of all three levels, after make signoff
    make handoff-readback
    make size-report     # cells by unit, what layout added with its area, and the hold repair goals
    make lef-compare     # the L's LEF and the rectangle's south row against 1.4's, the tile's pin rows too
    make release-compare REFERENCE_BUILD=DIR  # the tile's views and the L's against a build of 2.0
    make stall-replicas  # each tile's stall replica on the hub edge facing it, at both engines
    make mutants-changed # sign-off's mutant draw over the units that release 2.0 changed
    make ingress-bench   # the ingress FIFO's own bench
    make engine-cases    # the engine's second bench, with the run checker bound in the gather
    make power-breakdown # power by unit and group from the last sign-off runs
    make hold-causes     # every hold buffer chain by cause
    make pictures        # doc/images from the final layouts

`build/` may be a link to a cache folder. Stages run again only when the content of their inputs changes.
`THREADS` sets the thread count (4 by default), and the layouts are the same at any count.

## Hand-off

`make handoff` writes `build/handoff/tile`, `build/handoff/engine` and `build/handoff/engine_rect` from the
final databases and the last sign-off runs, and stops unless each gave SIGNOFF PASS. Each folder holds the list of spare cells, the GDS (the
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
| `flow/` | floorplan, grid, scan, placement, clock tree, routing, finishing and ECO scripts; `engine/abstract_1.4.lef` the engine's abstract that 2.0 keeps; `engine_rect/` the rectangle's floorplan, macros, pins, grid and ECO; `eco1/` the functional ECO stages of 1.2 |
| `eco/` | no patch: release 2.0 merged release 1.4's patches into the sources |
| `designs/`, `signoff/` | sign-off design descriptions and configurations, the locked limits; both engines share `engine_common.toml` and `designs/engine.json` |
| `scripts/` | own checks (floorplan and scan, utilization, channels, Vt share, scan shift, stall replicas, flat timing, build comparison), hand-off, the congestion map and reports |
| `doc/` | specification, interface, integration notes, design review |
| `tests/` | cut copies and patches for the project's checks (`cases/`), release 1.4's tile abstract (`fixtures/`) |
| `runs/` | run table and records |
| `tools/` | everything that names the tools |
