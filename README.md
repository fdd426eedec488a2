# Yerres-DSL twisted-mass hopping engine

The engine applies the inverse twisted term times the Wilson hopping term to one parity of a twisted-mass flavor
doublet, for a block of the local lattice held in on-chip banks. It is one of 32 engines on a lattice QCD node
chip. Eight identical hopping tiles each take one of the eight directions and work on the same output site in
lockstep, and the hub sums their results, applies the twist and streams the result out. It is hardened in ASAP7
at 1.125 GHz as two levels: the tile (`dsl_tile`, 8 copies) and the engine (`dsl_engine`, an L-shaped top with
18 SRAM macros).

<img src="doc/images/engine_placement.png" width="360" alt="Engine placement: the west tile column, the hub band with the spinor and link banks, and the four mirrored tiles in the southeast quarter; the northeast notch is empty">

## Targets and results

Release 1.3, a base-layer revision built from RTL by the full flow, is under way. Its sources already hold
release 1.2's function: the ECO's RTL, model and bench changes are merged into `rtl/` and `tb/`, and the
bench is release 1.2's. The figures below are still those of release 1.2 and 1.1, built from their own
commits. To rebuild 1.2:

    git worktree add ../yerres-1.2 79a3609
    cd ../yerres-1.2 && make signoff THREADS=8

This was release 1.2, commit 79a3609. It adds two run header fields to the engine, `negate_twist` (the
run uses -a) and `hop_only` (the run uses no twist), so that runs with different twists go back to back without
a drain. The change is a functional ECO on the final database of release 1.1 (commit 8c06460): the 1.1 sources,
bench and flow are unchanged and still rebuild 1.1, the change is the patches in `eco/`, and `make eco1` applies
it to the engine's final database as a scripted stage (`runs/eco-01-twist-select.rst`). The tile is 1.1's.

The 1.2 figures come from one run of `make signoff THREADS=8` on a clean checkout of 79a3609 with an
empty build folder, which gave SIGNOFF PASS at `tile`, `engine` (1.1) and `engine_eco1` (1.2) with the sign-off
command's release bars and passed every own check (`runs/release-03.rst`). The 1.1 figures come from the same
command on 8c06460 (`runs/release-02.rst`). Later commits add records, documents and the inputs of
`make integration-figures` only.

| Target | Specification | Tile 1.1 = 1.2 | Engine 1.1 | Engine 1.2 (ECO) |
|---|---|---|---|---|
| Sign-off verdict | SIGNOFF PASS at every level | PASS, release bars | PASS, release bars | PASS, release bars |
| Core clock setup, func | 889 ps at SS 0.63 V 100 C, 5% OCV, 27 ps uncertainty | +17.2 ps | +33.9 ps | +35.3 ps |
| Hold, func and shift | 8 ps uncertainty, at FF and SS | +7.7 FF, +21.4 SS | +5.6 FF, +20.9 SS | +5.8 FF, +19.1 SS |
| Flat timing | tile budgets hold across the hierarchy | | setup +33.8, hold +5.6 | setup +35.2, hold +5.8 |
| Throughput | at most 13.2 cycles a site (k = 3), with bank conflicts | | 12.29 | 12.29; alternating selections 0 cycles a run over one selection |
| ECO size | at most 500 cells added, no start cell moved | | | 165 added, 17 removed, 16 renamed in place |
| Frozen views | pins, pin order, outline, placement, LEF | | | unchanged; LEF equal to 1.1's |
| Outline | tile at most 5,600 um2 at 60%; engine an L, box at most 137,700 um2 | 5,593.5 um2, 58.5% | 137,598.8 um2 | the same |
| SLVT share | at most 32% at each level | 9.7% | 1.1% | 1.1% |
| Static IR drop | 2% per rail, 0.5% tile and 1.5% engine | 0.32% / 0.32% | 1.25% / 1.21% | 1.25% / 1.21% |
| Power on the workload, TT | 1.1: engine at most 209.8 mW | 9.28 mW | 173.05 mW | 173.17 mW |
| Cell area (`cell_area_um2`) | 1.1: below 1.0's at each level | 3,064.06 um2 | 7,984.91 um2 | 8,006.26 um2 |
| Placed cells | about 235,000 | 18,911 | 51,735 hub, 203,023 in all | 51,883 hub |
| Scan | full scan and clock gating | 2 chains, 3,321 flops | 20 chains, 35,934 flops | 20 chains, 35,967 flops |

IR drop is VDD / VSS. The engine's power counts the tiles and the memories. The figures that touch the SRAMs and
register files are estimates, because their views are typical only. Release 1.0 (commit 833007b) is compared
with 1.1 in `runs/release-02.rst`.

## Status

Closed:

- Every level signs off in release 1.2, each in a whole run with the release bars, on the release commit. The
  figures of `engine_eco1` were recorded in `runs/signoff.csv` by a separate `--record` run on the same layout,
  because the command takes the release bars and `--record` only in separate runs.
- The project's own checks passed on the final layouts of both releases of the engine: floorplan and scan,
  utilization, channels, SLVT share, the scan shift of all 20 chains, the four-state reset simulation and the
  flat timing. On the ECO layout they also hold the LEF equal to 1.1's, and run the 1.1 bench unchanged on the
  patched RTL and, in the sign-off command's gate simulation, on its netlists.
- The ECO's goals pass in `signoff/engine_eco1.toml`: at most 500 cells added, no start cell moved but the
  listed exceptions, runs that alternate selections within one cycle a run of one selection, and every 1.1 goal.
- The hand-off of 1.2 takes the engine from the ECO database, builds and reads back, the GDS included.

Open and weak points:

- The memory views are typical only, so every figure that rests on them is an estimate.
- The sign-off command's RTL check proves the twist products and the sum's half sums only on random runs, in
  both releases (`runs/equivalence-01-twist.rst`). The ECO's own logic is proved register by register.
- The ECO's logic difference trusts the declared place-taking of the multiplier's operand flops, which the
  sign-off equivalence and RTL checks then confirm. A changed function in a cone that reaches no new register
  would not be found by the difference, only by those checks.
- The ECO stage takes about as long as a full rebuild of the engine, because the layout tool is fast here.
- The 1.1 GDS carries the engine's placement blockages on layer 31/0, outside the kit's layer map and 3 um past
  the die; 1.2's leaves them out. 1.1 is kept as it was built.
- The hub's 7,877 timing repair buffers and its ungated register arrays are unchanged since 1.1.
- The tiles' Liberty views are slightly optimistic for hold at the engine's ports; the flat timing covers it.
- The bench's weaknesses are listed in `runs/bench-02-throughput-resets.rst` and, for the ECO, in
  `runs/eco-01-twist-select.rst`. One surviving mutant at each level and one in the ECO's units are argued to
  change no output.
- The twist multiply is still the hub's tightest path.

The locked limits plan 54,000 cells at the tile and 38,000 at the engine, twice the requirements' estimates; the
size checks pass against them, and the specification gives the built sizes.

The RTL was frozen at commit 3840c50. Release 1.1 changed it twice, each with its reason in `runs/`. Release
1.2 leaves it as 1.1 has it and changes a patched copy.

## Release 1.1 and 1.0

This checkout rebuilds release 1.1 as well: `make engine` builds its databases from the unchanged sources, and
`make signoff` signs it off as level `engine` beside the ECO. A checkout of an older release's commit rebuilds it
as released:

    git worktree add ../yerres-1.1 8c06460
    cd ../yerres-1.1 && make signoff THREADS=8

    git worktree add ../yerres-1.0 833007b
    cd ../yerres-1.0 && make signoff THREADS=8

The sign-off command compares a run with `runs/signoff.csv` of the same checkout, so each release's run checks
against its own figures.

## Use

The test command, run by the landing checks:

    make ci

It runs the sign-off command's function checks (design, bench, coverage, mutants) at the tile and the
engine, the tile's
flow through global placement with an equivalence proof of its netlist, the engine's flow on the tile's views,
the early sign-off of both placed levels, and the project's floorplan, channel, scan and Vt checks.

    make tile            # tile to GDS, LEF and SS/TT/FF Liberty under build/tile
    make engine          # the tile, then the engine to GDS, LEF and Liberty under build/engine
    make eco1            # a functional ECO from the patches in eco/ on the engine's final database
    make signoff         # every level from scratch, the sign-off command at each, then the own checks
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
| `flow/` | floorplan, grid, scan, placement, clock tree, routing, finishing and ECO scripts; `eco1/` the functional ECO stages |
| `eco/` | the RTL, model and bench changes of a functional ECO as patches (none at present) |
| `designs/`, `signoff/` | sign-off design descriptions and configurations, the locked limits |
| `scripts/` | own checks (floorplan and scan, utilization, channels, Vt share, scan shift, flat timing), hand-off and reports |
| `doc/` | specification, interface, integration notes, design review |
| `runs/` | run table and records |
| `tools/` | everything that names the tools |
