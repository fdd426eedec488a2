Release 1.3
===========

``make signoff THREADS=8`` ran on a clean checkout of the release commit 5b5e7c6 with an empty build folder. It
built the tile and the engine from RTL by the full flow and ran the sign-off command at both levels with the
release bars::

    SIGNOFF PASS tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS engine: 31 passed; not applicable: frozen, antenna, faults

The run took 2,230 s. The tile's and the engine's final DEF files are byte for byte those of the working build on
which the figures were recorded. ``make handoff handoff-readback`` and ``make integration-figures`` then ran on
the same build, and the integration figures came out equal to those that the integration notes quote.

Own checks
----------

Every own check of ``make signoff`` passed on the final layouts:

- floorplan and scan, utilization (58.9%), channels, SLVT share (9.8% tile, 3.4% of the hub's 53,743 cells);
- the scan shift of all 20 chains, 36,582 flops, chains 16 to 18 at 3,042 flops and chain 19 at 632;
- the four-state reset simulation;
- the flat timing across the hierarchy, setup +29.3 ps at SS and hold +4.4 ps at FF;
- the spare cells at both levels (tile 192 cells in 16 clusters, 1.01%, worst 12.87 um; hub 516 in 43 clusters,
  0.96%, worst 28.60 um), and the check failing as it must on a copy without the cluster of one crossbar channel;
- the fabric clock tree with no buffer whose only load is another buffer, and the check failing on a tree with a
  delay chain.

The landing checks add the ingress FIFO's own bench (eleven runs, all BENCH PASS), its cut (six runs, all BENCH
FAIL) and the sign-off command's mutant draw on the FIFO's unit design, which meets both bars.

Figures
-------

===============================  ===================  ===================  ===================  ===================
Figure                           Tile 1.2             Tile 1.3             Engine 1.2 (ECO)     Engine 1.3
===============================  ===================  ===================  ===================  ===================
setup, func SS                   +17.2 ps             +10.8 ps             +35.3 ps             +29.7 ps
hold, func FF / SS               +7.7 / +21.4 ps      +3.3 / +19.9 ps      +5.8 / +19.1 ps      +4.5 / +7.4 ps
power on the workload, TT        9.28 mW              9.36 mW              173.17 mW            174.11 mW
cell area (``cell_area_um2``)    3,064.06 um2         3,084.52 um2         8,006.26 um2         8,249.76 um2
placed cells                     18,911               19,052               51,883               53,743
static drop, worse rail          0.32%                0.29%                1.250%               0.856%
hold repair cells                82                   79                   70                   609
fabric register latency SS / FF                                            259 / 153 ps         122.9 / 68.8 ps
===============================  ===================  ===================  ===================  ===================

The goals of ``signoff/engine.toml`` passed in the release run: the locked throughput goal (12.281 cycles a site
with three multipliers, 36.84 against 39.6), alternating selections 0.17 cycles a run slower than one selection
(2,360 cycles for six runs against 2,359), workload power under 209.8 mW and cell area under 8,274.1 um2. The
size goals passed in ``make size-report``: 206,159 placed cells against 213,192, hold repair 79 cells in the tile
against 82 and 609 in the hub against 630. The synthesized stage holds 257 flops, 256 for ``in_data`` and
``stage_valid``, and no copy of ``in_first``.

Record
------

The release bars and ``--record`` do not go together, so the figures were written by whole runs of both levels
with ``--record`` on commit 1505c3d's layouts, which gave SIGNOFF PASS. The release run's record check passed
against ``runs/signoff.csv`` at both levels.

Hand-off
--------

``make handoff`` wrote both folders with 19 files each, the spare cell list among them, and manifests naming
5b5e7c6 and a clean tree. ``make handoff-readback`` read back both LEFs, and both GDS files against their DEF
and LEF: the engine's GDS has the die's own bounding box, since it carries no placement blockage outside the die,
and the cut pair failed its four checks as it must.

The read-back of the engine's netlist, SPEF and stand-alone SDC equals the sign-off slacks in func mode, and
differs in shift mode on five figures, so the target fails::

    shift  in_*    setup SS  9143.347  9132.165  9139.999  -11.182  -3.348
    shift  in_*    hold FF   8.575     8.197     28.311    -0.378   19.736
    shift  out_*   setup SS  9021.781  9013.639  9018.433  -8.142   -3.348
    shift  out_*   hold FF   19.282    20.646    20.163    1.364    0.881
    shift  scan_*  hold FF   11.039    10.295    12.841    -0.744   1.802

In shift mode ``scan_en`` is held high, and OpenSTA passes no clock edge through a clock gate whose test pin is
held high, so the 256 stage flops behind the 16 gates of release 1.3 have no clock in the read-back's session and
in the session that writes the stand-alone SDC. The sign-off command times them. The writer's mean arrival of
``clk_fab`` then falls on another register (``u_egress_fifo.head`` in place of the reset synchronizer), which
moves the shift-mode budgets by about 1 ps, and the stage's hold from ``in_data`` is not timed at all, which is
the 19.7 ps. Release 1.2 had no gated register and passed. The check stays as it is, and the integration notes
say that a timer of this kind leaves the stage untimed in shift mode.

Landing checks
--------------

``.ci/run`` on a clean clone of 88f27cb, with an empty HOME, passed in 625 s.

What was not run
----------------

No ECO that reconnects a spare cell was run, and no gate-level simulation of the locked bench other than the
sign-off command's.
