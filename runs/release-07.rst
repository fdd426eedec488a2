Release 2.1
===========

``make signoff THREADS=8`` ran on a clean checkout of the release commit ae8c340 with an empty build folder. It
built the tile, the L and the rectangle from RTL by the full flow at 833 ps, ran the sign-off command at all
three levels with the release bars, one whole run at a time, then the project's own checks::

    SIGNOFF PASS tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS engine: 31 passed; not applicable: frozen, antenna, faults
    SIGNOFF PASS engine_rect: 31 passed; not applicable: frozen, antenna, faults

The run took 5,895 s. The record check of each run (33, 41 and 41 figures) found the figures within the
command's tolerance of ``runs/signoff.csv``: the tile's and the L's of release 2.0, and the rectangle's of the
``--record`` run on the layout of c533ea4, whose DEF, LEF and netlist the release build reproduces byte for byte.

Release 2.0 unchanged
---------------------

``make release-compare REFERENCE_BUILD=...`` on the release build, against a build of the 2.0 release commit
2e20d61 made here with ``make engine THREADS=8``::

    PASS tile/final.def: byte-equal
    PASS tile/dsl_tile.lef: byte-equal
    PASS tile/final.gds: equal but for 155 date records
    PASS tile/dsl_tile_ss.lib: byte-equal
    PASS tile/dsl_tile_tt.lib: byte-equal
    PASS tile/dsl_tile_ff.lib: byte-equal
    PASS engine/final.def: byte-equal
    PASS engine/dsl_engine.lef: byte-equal
    PASS engine/final.gds: equal but for 365 date records
    compare_builds: 9 views equal

No level is therefore signed off again for a shared change, and the tile's and the L's figures stay those of
2.0's records. ``make release-compare-cut`` (in CI) sees the comparison fail on a box moved by one unit and pass
two libraries that differ in their dates alone.

Own checks
----------

Every own check of ``make signoff`` passed at both engines, and every cut failed as it must:

- floorplan and scan: tile 6 items, the L 8, the rectangle 11 (its rectangle mode); the cut turns ``u_tile_1`` to
  R90 (orientation fails alone) and moves ``u_tile_3`` one row north (channels and keep-outs fail);
- channels: widest 8.64 um of six at both engines; the tile's utilization 58.8%;
- SLVT share: tile 11.6%, the L 6.9%, the rectangle 4.1%;
- scan shift: both tile chains (3,360 flops), all 20 chains of the L (36,757 flops) and of the rectangle (36,767);
- spares: tile 192 (0.96%), the L 564 (1.00%), the rectangle 624 in 52 clusters (1.12%), every logic cell within
  20 and 30 um, and the cut on the L's emptied channel;
- the fabric clock tree at both engines, and its cut;
- the four-state reset check on the RTL and on both engines' final netlists at 833 ps, and its cut on ``done``;
- the LEF comparison: the L's abstract equal to 1.4's, the tile's pin rows equal to 1.4's, and the rectangle's
  south row of 391 fabric ports equal to the L's at an offset of 2.592 um; the cuts give exactly 2, 2 and 1
  differences;
- the stall replicas: 8 of 8 at the rectangle, 6 of 8 at the L with ``u_tile_0`` and ``u_tile_3`` as known
  misses, and the cut on the rectangle's ``u_tile_5``;
- the size report: whole engine 216,489 (the L) and 215,882 (the rectangle) placed cells against 227,313, hub
  hold repair 614 and 622 against 630, tile 141 against 156;
- flat timing at SS and FF in both modes at both engines.

Figures
-------

===================================  ====================  ====================
Figure                               Engine, L (2.0)       Engine, rectangle
===================================  ====================  ====================
setup, func SS                       +8.1 ps               +30.0 ps
hold, FF and SS                      +3.9, +12.7 ps        +3.8, +16.7 ps
flat, setup SS and hold FF           +9.8, +3.9 ps         +27.1, +3.9 ps
worst spinor hub share               558.3 ps, +89.7 ps    565.4 ps, +75.7 ps
global route at placement            45 edges, +16.3 ps    27 edges, +48.9 ps
power on the workload, TT            184.06 mW             183.69 mW
site time, site energy               10.24 ns, 1.885 nJ    10.24 ns, 1.881 nJ
hub cell area                        8,462.71 um2          8,415.96 um2
hold repair cells                    614                   622
spare cells                          564, 1.00%            624, 1.12%
static IR drop, worse rail           0.61%                 0.83%
SLVT share                           6.9%                  4.1%
fabric register latency, SS mean     128.3 ps              129.6 ps
clk_core at the hub registers, SS    420.7 ps, skew 24.7   428.7 ps, skew 33.5
===================================  ====================  ====================

The L's figures are its 2.0 records and the integration figures of 2.0. The rectangle's come from its
``--record`` run and from ``make integration-figures`` on the same layout.

Worst paths of the rectangle
----------------------------

Sign-off and flat timing::

    +30.0  u_sum.half_sum[0][1][1] -> u_sum.sum_data[53], func SS, sign-off
    +27.1  u_tile_0/u_sequencer.operand_high[2] -> u_tile_0/u_multiplier.lane[1].u_lane.imag_sum_q[26],
           func SS, flat (the same in every tile, as at the L)
    +3.8   u_gather.u_link_feeder.element[291] -> u_gather.u_link_feeder.element[1575] (SI), hold FF, sign-off
    +75.7  bank select -> u_tile_3/spin_data[12], func SS, flat, hub share 565.4 ps of 615 ps

Before the ECO stage's scan enable repair (dc93858), the first whole sign-off run of the rectangle failed its
electrical check on 45 SE pins of the crossbar's bank registers at up to 329.8 ps against 320 ps. Hold recovery
(c533ea4) then removed 20 delay cells and left sign-off's slacks unchanged.

Not run
-------

The release run does not run the global route probe. Its figures come from ``make route-probe`` on the placement
of c500d76's flow, which no later commit changed, since the rectangle's later changes are in its ECO stage
(``runs/rect-01-macro-plan.rst``). ``make handoff`` and ``make handoff-readback`` ran after the release run on
its build (see Hand-off).

Hand-off
--------

``make handoff handoff-readback THREADS=8`` on the release build passed in 3,380 s, with a CI run sharing the
machine. It wrote ``build/handoff/tile``, ``build/handoff/engine`` and ``build/handoff/engine_rect``, 17 files
each, every level from a run that gave SIGNOFF PASS. The GDS and LEF of each level read back equal to its DEF,
the cuts of the GDS read-back and of the shift-mode clock gates failed as they must, and each engine's netlist with
its SPEF gives sign-off's port slacks within 0.001 ps in both modes::

    engine_rect  func  in_*    hold FF   13.766  (sign-off 13.766)
    engine_rect  func  scan_*  setup SS  46.855  (sign-off 46.856)
    engine       func  scan_*  setup SS   8.060  (sign-off  8.060)
    engine       func  in_*    hold FF    9.811  (sign-off  9.811)
