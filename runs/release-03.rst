Release 1.2
===========

``make signoff THREADS=8`` ran on a clean checkout of the release commit 79a3609 with an empty build folder. It
built the tile and the engine of release 1.1 from the unchanged sources, then the ECO of release 1.2 on the
engine's final database, and ran the sign-off command at the three levels with the release bars::

    SIGNOFF PASS tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS engine: 31 passed; not applicable: frozen, antenna, faults
    SIGNOFF PASS engine_eco1: 31 passed; not applicable: antenna, rebuilt, faults

The run took 3,731 s. The tile's, the engine's and the ECO's final DEF files are byte for byte those of the
working build on which ``engine_eco1``'s figures were recorded. ``make handoff handoff-readback
integration-figures`` then ran on the same build from commit f3b515f, whose later changes touch only records,
documents and the inputs of the integration figures.

Own checks
----------

Every own check passed on both engines' layouts:

- floorplan and scan, channels (widest 9.45 um), SLVT share (1.1% of 51,883 hub cells in 1.2);
- the scan shift of all 20 chains, 35,967 flops in 1.2, with chains 16 and 17 at 3,031 and 3,009 flops;
- the four-state reset simulation on the 1.1 RTL and on the patched RTL;
- the flat timing across the hierarchy, setup +35.2 ps at SS and hold +5.8 ps at FF on the ECO layout;
- the LEF of 1.2 equal to 1.1's in pins, outline and obstructions, and the check failing as it must on a copy
  with one pin moved and one blockage removed;
- the 1.1 bench, unchanged, on the patched RTL (all twelve runs), failing in all twelve on a copy whose twist
  sign is flipped, and in the sign-off command's gate simulation on the ECO's synthesized and final netlists
  (24 items passed).

Figures
-------

===============================  ===================  ===================  =======================
Figure                           Tile 1.1 = 1.2       Engine 1.1           Engine 1.2 (ECO)
===============================  ===================  ===================  =======================
setup, func SS                   +17.2 ps             +33.9 ps             +35.3 ps
hold, func FF / SS               +7.7 / +21.4 ps      +5.6 / +20.9 ps      +5.8 / +19.1 ps
power on the workload, TT        9.28 mW              173.05 mW            173.17 mW
cell area (``cell_area_um2``)    3,064.06 um2         7,984.91 um2         8,006.26 um2
placed cells                     18,911               51,735               51,883
static drop VDD                  0.32%                1.250%               1.250%
cells added / removed                                                      165 / 17
===============================  ===================  ===================  =======================

The goals of ``signoff/engine_eco1.toml`` passed in the release run: 165 cells added against 500, alternating
selections 0 cycles a run slower than one selection (2,359 cycles for six runs either way), the locked
throughput goal (36.858 against 39.6), and the 1.1 goals on power and cell area. The ``[frozen]`` check passed
with its listed exceptions.

Record
------

The release bars and ``--record`` do not go together, so ``engine_eco1``'s figures were written by a whole run
with ``--record`` on 79a3609's layout, which gave SIGNOFF PASS. The tile's and the engine's figures are those of
release 1.1. The release run's record check passed against ``runs/signoff.csv`` at every level.

Hand-off
--------

``make handoff`` took the engine from the ECO database and its sign-off run, and the tile from release 1.1.
``make handoff-readback`` read every view back, the GDS files included: the engine's GDS has one top cell, the
LEF's outline, a label for each of the 437 pins, the DEF's instances by master, and layout in every cell but the
memories. The engine's netlist and SPEF give the sign-off run's port slacks to 0.001 ps, and its Liberty view differs by
-5.3 to +0.8 ps on the data ports, as in 1.1 (``runs/handoff-01-readback.rst``). The manifests name commit
f3b515f and a clean tree. The GDS of 1.1 is not handed off again. It carries the engine's placement blockages on layer 31/0,
which 1.2's leaves out.

CI
--

``.ci/run`` on a clean clone of df64827 with an empty HOME passed in 536 s, with the ECO level's function
checks (design, bench, coverage, mutants) beside the tile's and the engine's.
