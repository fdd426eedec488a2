Release 1.1
===========

``make signoff THREADS=8`` ran on a clean checkout of the release commit 8c06460 with an empty build folder,
followed by ``make handoff handoff-readback size-report integration-figures power-breakdown hold-causes``. The
verdicts, with the release bars::

    SIGNOFF PASS tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS engine: 31 passed; not applicable: frozen, antenna, faults

``make signoff`` took 1,992 s from the empty build folder, and the reports and hand-off 758 s more. Every own
check passed: floorplan and scan at both levels, utilization (58.5%), channels (widest 9.45 um), SLVT share
(9.7% and 1.1%), the scan shift of all 20 chains, the four-state reset simulation, and the flat timing (setup
+33.8 ps SS, hold +5.6 ps FF). The layouts are byte for byte those of the recording runs.

Figures
-------

===============================  ===================  ===================  ===================  ===================
Figure                           Tile 1.0 (833007b)   Tile 1.1 (8c06460)   Engine 1.0           Engine 1.1
===============================  ===================  ===================  ===================  ===================
setup, func SS                   +12.3 ps             +17.2 ps             +39.8 ps             +33.9 ps
hold, func FF / SS               +9.6 / +27.4 ps      +7.7 / +21.4 ps      +6.8 / +24.5 ps      +5.6 / +20.9 ps
power on the workload, TT        9.29 mW              9.28 mW              220.81 mW            173.05 mW
cell area (``cell_area_um2``)    3,135.71 um2         3,064.06 um2         8,274.15 um2         7,984.91 um2
placed cells                     19,851               18,911               54,384               51,735
whole engine placed cells                                                  213,192              203,023
hold buffers, cells and area     1,078, 87.95 um2     82, 7.57 um2         2,690, 198.68 um2    69, 5.48 um2
static drop VDD / VSS            0.24 / 0.26%         0.32 / 0.32%         0.94 / 1.06%         1.25 / 1.21%
===============================  ===================  ===================  ===================  ===================

The engine's power goal (at most 209.8 mW) and both cell area goals are in the sign-off configurations and
passed in this run. ``make size-report`` checked the rest::

    PASS whole engine placed cells 203023 against 213192
    PASS tile hold buffers 82 against 539
    PASS tile hold buffer area um2 7.57 against 43.97
    PASS hub hold buffers 69 against 1345
    PASS hub hold buffer area um2 5.48 against 99.34

By ``make power-breakdown``, the memories now take 67.05 mW (1.0: 114.43 mW), the tiles 74.21 mW and the hub's
cells 31.79 mW, of which the clock network 7.31 mW, the registers 14.78 mW and combinational logic 9.70 mW. By
``make hold-causes``, the tile's 82 hold buffers are 76 on ports (59 on ``spin_data``) and 6 on scan hops, and
the hub's 69 are 32 on scan hops, 22 at memory pins, 11 on other flop paths and 4 on scan inputs.

The worst drop at the engine moved from the register files to the tap buffer of ``u_link_bank_1``'s clock gate
(8.75 mV, 1.25%, at 112.7, 243.8 um), against the 1.5% limit. The register files draw less since their clocks
are gated. The tap buffers are placed at their tree nets' drivers, and that one lies in a region of the hub that
the grid feeds less well. We did not move it.

Record
------

The release bars and ``--record`` do not go together, so the figures were written by separate runs with
``--record`` on the same layouts: the tile on 751571b, whose tile layout is unchanged since, and the engine on
581bd5e. The engine's recording run failed ``levels`` only, because the tile's run was older than the engine's
last RTL change, and the release run passed ``levels`` with both runs fresh. The release run's record check
passed against ``runs/signoff.csv``.

Equivalence
-----------

The sign-off RTL check of the engine proved 9,054 of 9,390 register next states and left 336 of 31,741 compare
points to 20,000 random cycles, the twist products and the sum's half sums, which is not a full proof. The
project's own equivalence run (``make equivalence-engine``) on the same build proved every output and macro
input pin equal to the RTL. That covers those registers through what they drive, not register by register
(``runs/equivalence-01-twist.rst``).

Hand-off
--------

Each of ``build/handoff/tile`` and ``build/handoff/engine`` holds the same 17 files as in 1.0, and the manifests
name commit 8c06460 and a clean tree. Read back in fresh sessions, the engine's netlist and SPEF give the
sign-off run's port slacks exactly. Its Liberty view differs by -5.3 to +0.8 ps on the data ports, for the
reasons in ``runs/handoff-01-readback.rst``. The reset arcs differ by 231 ps (1.0: 108 ps), because the view's
max-delay arcs leave out the clock latency, which the fabric clock's root buffers raised. The integration notes
quote the integration figures of this build.

CI
--

``.ci/run`` on a clean clone of 8c06460 with an empty ``HOME`` passed in 534 s, with this release run going on
beside it.

Not run
-------

- The memory figures rest on typical-only views and the requirements' fixed add-ons.
- The hand-off's GDS was not read back.
