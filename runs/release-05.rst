Release 1.4
===========

``make signoff THREADS=8`` ran on a clean checkout of the release commit 0ffaee3 with an empty build folder. It
built the tile and the engine of release 1.3 from RTL by the full flow, then the metal-only ECO on the engine's
final database, and ran the sign-off command at the three levels with the release bars::

    SIGNOFF PASS tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS engine: 31 passed; not applicable: frozen, antenna, faults
    SIGNOFF PASS engine_eco2: 31 passed; not applicable: antenna, rebuilt, faults

The run took 4,268 s. The tile's, the engine's and the ECO's final DEF files and the ECO's list of spares are byte
for byte those of the working build on which the ECO's figures were recorded, and the tile and engine DEFs are
those of release 1.3. The ECO's GDS differs from the recorded one only in the date fields of the library and its
structures. The ECO stage itself (edit, scratch routing, splice and checks) took 21 s.

Own checks
----------

Every own check of ``make signoff`` passed:

- on the tile and the engine, as in release 1.3: floorplan and scan, utilization (58.9%), channels, SLVT share,
  the scan shift of all 20 chains, the spare cells with their cut, the fabric clock tree with its cut, the
  four-state reset simulation and the flat timing;
- on the ECO layout: floorplan and scan, channels, SLVT share (3.4%), the scan shift of all 20 chains (36,582
  flops), the spare check with the stage's list (15 cells in use as listed, free cells tied and open, 39.43 um
  to a complete cluster, not judged) and its cut, which failed on the moved pin and the untied gate, the
  four-state reset simulation on the ECO's RTL (three cycles of ``done`` with ``long_done`` set), and the flat
  timing with the ECO's ends (setup +29.5 ps at SS, hold +4.5 ps at FF; the ECO's ends at least +372.9 ps setup
  at SS and +19.1 ps hold at FF);
- the locked 1.3 bench on the ECO's RTL and in sign-off's gate simulation of its netlist (design 14 of 14, bench
  16 of 16, gatesim 24 of 24).

Figures
-------

===============================  ===================  ===================  ===================
Figure                           Tile 1.3 and 1.4     Engine 1.3           Engine 1.4 (ECO)
===============================  ===================  ===================  ===================
setup, func SS                   +10.8 ps             +29.7 ps             +29.9 ps
hold, FF                         +3.3 ps              +4.5 ps              +4.6 ps
power on the workload, TT        9.36 mW              174.11 mW            174.11 mW
cell area (``cell_area_um2``)    3,084.52 um2         8,249.76 um2         8,249.76 um2
cells added, removed, resized                                              0, 0, 0, 0
nets whose wiring differs                                                  30
===============================  ===================  ===================  ===================

The goals of ``signoff/engine_eco2.toml`` passed: the locked throughput goal (12.281 cycles a site with three
multipliers, 36.84 against 39.6), alternating selections 0.17 cycles a run, workload power under 209.8 mW and cell
area under 8,274.1 um2. The record check of each level passed against ``runs/signoff.csv``, whose ``engine_eco2``
rows were written by a whole ``--record`` run on commit 04e9aa5.

Hand-off
--------

``make handoff handoff-readback`` ran on the same build in 985 s and passed. The engine is handed off from the ECO
level, and its spare list marks the 15 cells in use with the net on each used pin. The LEFs and GDS files read
back equal, and the engine's netlist with its SPEF reads back equal to sign-off within 0.001 ps in both modes
(excerpt of ``build/handoff/readback/port_slacks.txt``)::

    Mode   Ports   Check     Sign-off  Liberty   Netlist and SPEF  Liberty - sign-off  Netlist - sign-off
    func   in_*    hold FF   8.577     7.318     8.577             -1.259              0.000
    func   done    setup SS  307.626   302.491   307.626           -5.135              0.000
    shift  in_*    hold FF   8.577     7.318     8.577             -1.259              0.000
    shift  done    hold FF   62.995    64.148    62.995            1.153               0.000
    shift  scan_*  setup SS  6643.656  6638.098  6643.657          -5.558              0.001

The shift-mode figures, which failed on release 1.3, now equal sign-off, because the session that writes the
stand-alone SDC reads the sequential libraries without the condition that drops the clock gates' rising arc, and
the shift SDCs set the 40 held test pins to don't care (``runs/handoff-02-shift-gates.rst``). The cut of the
read-back, an SDC without those lines, failed as it must on 40 clock gates.

Not run
-------

``make integration-figures`` was not run again. The ECO changes no clock tree cell or sink, so the latencies and
budgets that the integration notes quote are those of release 1.3.
