# Yerres-DSL twisted-mass hopping engine

The engine applies the inverse twisted term times the Wilson hopping term to one parity of a twisted-mass flavor
doublet, for a block of the local lattice held in on-chip banks. It is one of 32 engines on a lattice QCD node
chip. Eight identical hopping tiles each take one of the eight directions and work on the same output site in
lockstep, and the hub sums their results, applies the twist and streams the result out. It is hardened in ASAP7
at 1.2 GHz as four sign-off levels: the tile (`dsl_tile`, 8 copies), the engine in the L outline of the first
node chip (`engine`), the same engine in the rectangle of a second node chip (`engine_rect`), and the L's engine
on 64-word register files for the first chip's second production lot (`engine_rf64`). The engine levels lay out
the same top, `dsl_engine`, with 12 SRAM macros and 6 register files (12 half files at `engine_rf64`).

<img src="doc/images/engine_placement.png" width="300" alt="The L: the west tile column, the hub band with the spinor and link banks, and the four mirrored tiles in the southeast quarter; the northeast notch is empty"> <img src="doc/images/engine_rect_placement.png" width="240" alt="The rectangle: the west and east tile columns facing the hub band, with the FIFO row at the south end, two rows of spinor banks and the link row"> <img src="doc/images/engine_rf64_placement.png" width="300" alt="The engine on 64-word files: the L with two rows of register file halves at the south end of the hub and a narrower corridor between the spinor rows">

## Targets and results

This is release 2.2. It adds level `engine_rf64`, a drop-in for the L whose six 128x64 two-clock FIFO register
files are each built of two `fakeregfile_64x64` halves, because the second lot's memory compiler offers no
128-word file. Its sources are the L's with one file exchanged, the register file wrapper
(`rtl/engine_rf64/dsl_regfile_128x64.sv`, same name and ports); its floorplan, macro, grid, fork, routing and ECO
scripts stand in `flow/engine_rf64/`; its LEF is the L's byte for byte. The shared constraints and scripts now
find the memories by pattern (`fakeram_*`, `fakeregfile_*`). The tile, the L and the rectangle are 2.1's and
unchanged.

The figures come from whole `--record` runs of the sign-off command: the tile's and the L's from release 2.0's,
the rectangle's from 2.1's, and the derivative's from the run on the layout of 0351d5a. One run of `make signoff THREADS=8` on a clean checkout of the release commit 8143c37 with an empty build
folder then built all four levels from RTL, gave SIGNOFF PASS at `tile`, `engine`, `engine_rect` and `engine_rf64`
with the sign-off command's release bars, and passed every own check at the three engines in 7,702 s
(`runs/release-08.rst`). After the tile's checks were restored, `make signoff THREADS=8` on f9bc0fb with an empty
build folder gave SIGNOFF PASS at all four levels with the release bars again, with every own check passing, in
4,651 s on another machine (`runs/tile-03-checks.rst`). With the bench at one and two multipliers added to CI,
`make signoff THREADS=8` on 6962555 gave SIGNOFF PASS at all four levels with the release bars, and every own
check passed, in 6,290 s on a third machine (`runs/bench-04-multipliers.rst`).

| Target | Specification | Tile | L (2.0) | Rectangle (2.1) | 64-word files (2.2) |
|---|---|---|---|---|---|
| Sign-off verdict | SIGNOFF PASS at every level | PASS | PASS | PASS | PASS |
| Setup, func SS | at least 0 | +20.7 ps | +8.1 ps, `scan_in[14]` | +30.0 ps, `u_sum.half_sum` | +32.3 ps, `scan_in[14]` |
| Hold, func and shift | at FF and SS | +7.6 FF, +25.8 SS | +3.9 FF, +12.7 SS | +3.8 FF, +16.7 SS | +4.8 FF, +13.8 SS |
| Flat timing | tile budgets across the hierarchy | | setup +9.8, hold +3.9 | setup +27.1, hold +3.9 | setup +20.4, hold +4.6 |
| Worst spinor hub share | within 615 ps at SS, flat | | 558.3 ps, +89.7 (`u_tile_6`) | 565.4 ps, +75.7 (`u_tile_3`) | 535.6 ps, +115.4 (`u_tile_3`) |
| Global route at placement | no worse than the L's | | 45 gcell edges, +16.3 ps | 27 edges, +48.9 ps | 18 edges, +6.0 ps |
| Corridor between spinor rows | | | 54.24 um | 41.28 um | 30.48 um |
| Throughput | at most 12.45 cycles, 10.38 ns a site | | 12.292 cycles, 10.24 ns | 12.292, 10.24 ns | 12.292, 10.24 ns |
| Energy a site | at most 1.958 nJ | | 1.885 nJ | 1.881 nJ | 1.953 nJ |
| Power on the workload, TT | at most 209.8 mW | 10.15 mW | 184.06 mW | 183.69 mW | 190.78 mW |
| Hub cell area, spares included | tile 3,238.7, engine 8,662.2 um2 | 3,146.68 | 8,462.71 | 8,415.96 | 8,462.01 |
| Hold repair cells | tile 156, hub 630 | 141 | 614 | 622 | 604 |
| Outline | tile 5,800 um2; L as 1.4; rectangle 105,500 um2 | 5,715.4 um2 | 1.4's L | 105,463.1 um2 | the L, LEF byte-equal |
| Spare cells | 0.5 to 2%, within 20 um (tile) or 30 um (hub) | 192, 0.96%, 13.0 um | 564, 1.00%, 25.9 um | 624, 1.12%, 27.8 um | 552, 1.00%, 27.3 um |
| Fabric register latency | at most 170 ps at SS | | mean 128.3 ps | mean 129.6, max 137.5 ps | mean 148.9, max 153.2 ps |
| `clk_core` at hub registers, SS | | 176.0 ps, skew 11.9 | 420.7 ps, skew 24.7 | 428.7 ps, 33.5 | 385.0 ps, 26.6 |
| Static IR drop, worse rail | 0.5% tile, 1.5% engine | 0.32% | 0.61% | 0.83% | 0.71% |
| SLVT share | at most 32% | 11.6% | 6.9% | 4.1% | 9.7% |
| Stall replicas on the facing hub edge | | | 6 of 8 | 8 of 8 | 5 of 8 |
| Placed cells | whole engine at most 227,313 | 20,018 | 216,489 | 215,882 | 215,505 |
| Scan | full scan | 2 chains | 20 chains, 36,757 flops | 20, 36,767 | 20, 36,761 |

The engines' power counts the tiles and the memories, and their hold, area, latency and spare figures are the
hub's. Figures that touch the SRAMs and register files are estimates, because their views are typical only. The
derivative's 604 hold cells are, by cause at FF (`make hold-causes`), 260 at ports, 299 at memory pins (268 of
them the delay cells that stand before each ingress data and address fork to the two halves), 22 scan hops and 23
others.

The derivative stacks its twelve halves in two rows under the first spinor row, which leaves a 30.48 um corridor.
Global routing at placement overflowed on 18 gcell edges against the L's 45 from the same stages, so the plan was
accepted at its first run; a plan with the gaps cut to the halo (39.12 um) overflowed on 36
(`runs/rf64-01-macro-plan.rst`). The first layout signed off but with 775 hub hold cells and 0.5 mW under the
energy bar; the hold cells before the forks, repairs held to the nets that miss a limit and a power recovery in
the ECO stage brought it to 604 cells and 0.45 mW (`runs/rf64-02-hold-and-power.rst`). The specification
derives the stack, the hold count by cause and the power (Engine on 64-word register files).

The tile, the L and the rectangle are unchanged: `make release-compare` finds the tile's final DEF, LEF, GDS and
three Liberty views and the L's and the rectangle's DEF, LEF and GDS of the 2.2 release build equal to the release
build of 2.1 (commit ae8c340), byte for byte, GDS files but for their date records, so no level was signed off
again for the shared change beyond the release run. The release build's derivative (DEF, LEF and netlist) is byte
for byte the layout whose figures were recorded.

Against a build of 2.1, which has no derivative, `make release-compare` needs
`REFERENCE_LEVELS='engine engine_rect'`. To rebuild release 2.1 as it was released:

    git worktree add ../yerres-2.1 ae8c340
    cd ../yerres-2.1 && make signoff THREADS=8

## Status

Closed:

- All four levels sign off at 833 ps with the release bars, and every own check passes at all three engines:
  floorplan and scan, channels, Vt share, spares, scan shift of all 20 chains, the fabric tree, the reset check on
  the final netlist, stall replicas, size report, flat timing at SS and FF with the split of every tile input.
- The derivative's LEF equals the L's byte for byte (`make lef-compare`, with its cut in CI).
- The register file wrapper of two halves: the locked bench passes on the derivative's sources and netlists (the
  sign-off command's function checks at `engine_rf64`). The ingress FIFO's bench runs on the halves with cases for
  the wraps across each half boundary, held read data after a read of each half, reads of one half while either
  half is written, and each reset alone (`make ingress-bench-rf64`, with eight faulty copies in
  `make ingress-halves-cut`). A random bench holds the wrapper equal to the one-macro wrapper at its ports over
  eight seeds (`make regfile-split-equivalence`, with its cut). All run in CI.
- Memories found by query in the shared constraints and scripts; sign-off's constraint checks pass at all three
  engines.
- Hub hold repair within the bar at the derivative: 604 cells against 630.
- `make handoff` and `make handoff-readback` cover the derivative, and the integration notes have a section for
  the second lot.
- The tile asserts its port rules again in simulation: beat index ranges, the start rule and the two result beat
  rules, armed once the tile has seen a reset of the hub. Five faulty copies, each stopped by one of them, run in
  CI (`make tile-checks-cut`). They stay quiet in every sign-off run, gatesim from random starts included.
- The engine bench runs all twelve tests at one and at two multipliers a tile, on copies of the sources
  (`make multipliers-bench`, in CI), so the tile's branches for those counts are simulated. All 24 runs pass.
  Two faulty copies, one at each count, fail it (`make multipliers-bench-cut`, in CI).

Open and weak points:

- The derivative's power margin (pending): 190.78 mW, 1.953 nJ a site, 0.45 mW under the bar of 1.958 nJ against
  the 1 mW that the plan asks. The recovery steps in `runs/rf64-02-hold-and-power.rst` gained 0.12 mW (repair
  held to missed limits), 0.3 to 0.65 mW (timing repair buffers removed) and 0.25 mW (no stall replica rule);
  sizing down and spending spare slack on power gained nothing. Layouts that differ in such details spread by
  about 0.5 mW, so the energy bar itself is held with little to spare.
- The mutant draw over the new wrapper (`make ingress-mutants-rf64`) passes the sign-off command's bar with four
  survivors, 26 of 30: a half's gate on the inverted write clock, the high half's read enable or `ren_in` stuck
  on, and a stage gate enable stuck on. None changes anything at the FIFO's ports, which is all that the command's
  bench may see, so each is caught by the project's bound checkers and reproduced by a cut in CI, and the draw
  is not caught in full by the command itself.
- The port equivalence of the two wrappers is shown by simulation over random traffic, not proved. It never puts a
  read and a write edge on the same picosecond, and drives no unknown inputs.
- The derivative's stall replicas of `u_tile_0`, `u_tile_4` and `u_tile_6` stand north of their tiles, beside the
  FIFO rows; they are known misses of `make stall-replicas`. A rule that fixed them cost 0.25 mW.
- The derivative's clock arrivals differ from the L's: a chip tree balanced for the L must move by -35.7 ps on
  `clk_core` and +20.6 ps on `clk_fab`, and its `clk_fab` pin, with twelve memory clock gates, has a 142 ps slew
  at SS. The fabric registers see `clk_fab` at most 153.2 ps after the edge, within 170 ps.
- Hold at FF stays thin at every engine: +4.8 ps at the derivative, on an ingress write data pin behind its fork
  cell.
- The derivative's flow holds its design repair to nets that miss a limit, and its scan enable repair to its tree;
  the L and the rectangle keep the repair that buffers every net over a macro, to stay byte-equal to 2.1.
- CI took 1,252 s on a clean clone of 8452b6f, on the machine of the 6,290 s sign-off run, which is 52 s over the
  aim of about 20 minutes. The two targets at one and two multipliers take 26 s of it. On another idle machine it
  took 950 s (baff9eb), and on the machine of release 2.2 1,382 s (df71a76), where the sign-off command's function
  checks and mutant draws took about 800 s.
- At one and two multipliers the bench runs in the simulator at seed 1 only. No sign-off run, netlist simulation,
  coverage count or mutant draw covers those counts. Three faults found by a probe there only enable a turning
  register's clock in idle cycles and pass the bench (power only, by reasoning, not proved), and a fourth is in a
  signal that nothing reads at two multipliers.
- The hub's gather assertions are disabled only by the hub's own reset, so they fire before it when the hub's RTL
  starts from random states (12 of 24 probe runs). No sign-off or project run starts the hub's RTL at random.
- Carried from 2.1: the rectangle's thin FF hold and 0.83% drop; no placement rule for the bank data and hold
  registers; the L's stall replicas 6 of 8 and its scan enable blind spot; thin L setup at its scan inputs
  (+8.1 ps); the tile hold bar from a measured count; the reset-run and FIFO enable faults caught only by bound
  checkers; the zero-delay netlist reset check with only `done` cut; the cases bench's timing assumptions; derived
  ingress latencies; typical-only memory views; random-only product proofs; OpenSTA's clock-gate arc mended in our
  scripts; tile Liberty hold optimism.

The locked limits plan 54,000 cells at the tile and 38,000 at each engine, twice the requirements' estimates; the
size checks pass against them, and the specification gives the built sizes.

Release 2.2 changes one RTL file at one level: the register file wrapper of `engine_rf64`. The logic of the tile,
the L and the rectangle was last changed by release 2.0 (9769d39). After 2.2 the tile's RTL gained back its five
simulation checks (beat index ranges, the start rule and the two result beat rules), which synthesis drops: the
builds before and after are byte-equal in 22 views of the four levels (`runs/tile-03-checks.rst`).

## Older releases

A checkout of an older release's commit rebuilds it as released. Release 2.1 is built above; 2.0 and 1.4 to 1.0:

    git worktree add ../yerres-2.0 2e20d61
    cd ../yerres-2.0 && make signoff THREADS=8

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

It runs the sign-off command's function checks (design, bench, coverage, mutants) at the tile and the engine, the
`long_done` test's cuts, the tile checks' cuts, the engine bench at one and two multipliers with its cut, the
engine's cases bench with its cuts, the ingress FIFO's own bench with its cuts and mutant draw on the one-macro
wrapper and on the halves (`make ingress-bench-rf64`, `make ingress-halves-cut`, `make ingress-mutants-rf64`), the
wrapper's port equivalence with its cut, the flow of the tile and of all three engines through global placement with
an equivalence proof of each netlist there, the early sign-off of all four placed levels side by side, the project's
floorplan (with the rectangle's cut), channel, scan and Vt checks, the clock tree check's cut, the LEF comparison's
cut, the release comparison's cut and the mutant draw over the units that 2.0 changed. It passed on a clean clone of
8452b6f with an empty HOME in 1,252 s, and on a clean clone of baff9eb in 950 s on another idle machine. On the
machine of release 2.2 it took 1,382 s (df71a76). There, by the sign-off command's own timings, its function checks
at the tile and the engine took about 490 s, the four early runs side by side about 245 s, the mutant draw over
2.0's units about 230 s and the two ingress draws about 90 s, and the flows to placement with their equivalence
proofs, the benches, cuts and own checks the remaining 330 s or so.

    make tile            # tile to GDS, LEF and SS/TT/FF Liberty under build/tile
    make engine          # the tile, then the L to GDS, LEF and Liberty under build/engine
    make engine_rect     # the tile, then the rectangle under build/engine_rect, on the L's netlist
    make engine_rf64     # the tile, then the engine on 64-word files under build/engine_rf64
    make route-probe     # global route of the engines' placements: overflow, congestion maps, timing
    make eco1            # the functional ECO tooling of release 1.2 (resynthesis and cone copy)
    make signoff         # every level from scratch, the sign-off command at each, then the own checks
    make handoff         # the hand-off views of all four levels, after make signoff
    make handoff-readback
    make size-report     # cells by unit, what layout added with its area, and the hold repair goals
    make lef-compare     # the L's and the derivative's LEF and the rectangle's south row against 1.4's, the tile's pin rows
    make release-compare REFERENCE_BUILD=DIR  # every level's netlists, DEF, LEF and GDS against another build
    make tile-checks-cut # the engine bench on five faulty copies, each stopped by one of the tile's checks
    make multipliers-bench  # the engine bench at one and two multipliers a tile, on copies of the sources
    make stall-replicas  # each tile's stall replica on the hub edge facing it, at the three engines
    make hold-causes-trial  # the derivative's hold cells by cause after the clock tree, on placement wires
    make regfile-split-equivalence  # the two-half wrapper against the one-macro wrapper at its ports
    make mutants-changed # sign-off's mutant draw over the units that release 2.0 changed
    make ingress-bench   # the ingress FIFO's own bench
    make engine-cases    # the engine's second bench, with the run checker bound in the gather
    make power-breakdown # power by unit and group from the last sign-off runs
    make hold-causes     # every hold buffer chain by cause
    make pictures        # doc/images from the final layouts

`build/` may be a link to a cache folder. Stages run again only when the content of their inputs changes.
`THREADS` sets the thread count (4 by default), and the layouts are the same at any count.

## Hand-off

`make handoff` writes `build/handoff/tile`, `build/handoff/engine`, `build/handoff/engine_rect` and
`build/handoff/engine_rf64` from the final databases and the last sign-off runs, and stops unless each gave SIGNOFF PASS. Each folder holds the list of spare cells, the GDS (the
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
| `rtl/` | SystemVerilog: `common/` wrappers and package, `tile/`, `engine/`, `engine_rf64/` the two-half register file wrapper |
| `models/` | the project's own models of the three memory macros |
| `tb/` | the reference model and the engine testbench of 1.4 (locked), the engine's cases bench, the ingress FIFO's bench, the reset check |
| `constraints/` | SDC by level and mode |
| `flow/` | floorplan, grid, scan, placement, clock tree, routing, finishing and ECO scripts; `engine/abstract_1.4.lef` the engine's abstract that 2.0 keeps; `engine_rect/` the rectangle's floorplan, macros, pins, grid and ECO; `engine_rf64/` the derivative's floorplan, macros, grid, fork cells, held repair, routing and ECO; `eco1/` the functional ECO stages of 1.2 |
| `eco/` | no patch: release 2.0 merged release 1.4's patches into the sources |
| `designs/`, `signoff/` | sign-off design descriptions and configurations, the locked limits; the engines share `engine_common.toml`, the L and the rectangle `designs/engine.json` |
| `scripts/` | own checks (floorplan and scan, utilization, channels, Vt share, scan shift, stall replicas, flat timing, build comparison), hand-off, the congestion map and reports |
| `doc/` | specification, interface, integration notes, design review |
| `tests/` | cut copies and patches for the project's checks (`cases/`), release 1.4's tile abstract (`fixtures/`) |
| `runs/` | run table and records |
| `tools/` | everything that names the tools |
