Release 2.2
===========

``make signoff THREADS=8`` ran on a clean checkout of the release commit 8143c37 with an empty build folder. It
built the tile, the L, the rectangle and the engine on 64-word files from RTL by the full flow at 833 ps, ran the
sign-off command at all four levels with the release bars, one whole run at a time, then the project's own
checks::

    SIGNOFF PASS tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS engine: 31 passed; not applicable: frozen, antenna, faults
    SIGNOFF PASS engine_rect: 31 passed; not applicable: frozen, antenna, faults
    SIGNOFF PASS engine_rf64: 31 passed; not applicable: frozen, antenna, faults

The run took 7,702 s, with a CI run beside it for its first 30 minutes. The record check of each run found the
figures within the command's tolerance of ``runs/signoff.csv``: the tile's and the L's of release 2.0, the
rectangle's of 2.1, and the derivative's of the ``--record`` run on the layout of 0351d5a. The release build's
derivative (DEF, LEF and netlist) is byte for byte that layout, and its GDS differs in the 369 date records alone.

Release 2.1 unchanged
---------------------

The shared constraints and scripts changed (the memories found by query), so the tile, the L and the rectangle
had to equal release 2.1 or be signed off again. ``scripts/compare_builds.py`` (``make release-compare``) on the
release build, against the release build of 2.1 (commit ae8c340)::

    PASS tile/final.def: byte-equal
    PASS tile/dsl_tile.lef: byte-equal
    PASS tile/final.gds: equal but for 155 date records
    PASS tile/dsl_tile_ss.lib: byte-equal
    PASS tile/dsl_tile_tt.lib: byte-equal
    PASS tile/dsl_tile_ff.lib: byte-equal
    PASS engine/final.def: byte-equal
    PASS engine/dsl_engine.lef: byte-equal
    PASS engine/final.gds: equal but for 365 date records
    PASS engine_rect/final.def: byte-equal
    PASS engine_rect/dsl_engine.lef: byte-equal
    PASS engine_rect/final.gds: equal but for 359 date records
    compare_builds: 12 views equal

No level is therefore signed off again for the shared change beyond this release run, and the three levels'
figures stay their records.

Own checks
----------

Every own check of ``make signoff`` passed at the three engines, and every cut failed as it must:

- floorplan and scan: the tile 6 items, the L 8, the rectangle 11 (its rectangle mode), the derivative 8 (the L's
  rules, since it has the L's outline and pins);
- channels: widest 8.64 um of six at each engine; the tile's utilization 58.8%;
- SLVT share: tile 11.6%, the L 6.9%, the rectangle 4.1%, the derivative 9.7%;
- scan shift: both tile chains (3,360 flops), all 20 chains of the L (36,757 flops), of the rectangle (36,767)
  and of the derivative (36,761);
- spares: tile 192 (0.96%), the L 564 (1.00%), the rectangle 624 (1.12%), the derivative 552 in 46 clusters
  (1.00%), every logic cell within 20 and 30 um;
- the fabric clock tree at the three engines, and its cut;
- the four-state reset check on the RTL and on the three engines' final netlists at 833 ps, and its cut;
- the LEF comparison: the L's and the derivative's abstracts equal to 1.4's, the derivative's LEF byte-equal to
  the L's, the tile's pin rows equal to 1.4's and the rectangle's south row equal to the L's at its offset;
- the stall replicas: 8 of 8 at the rectangle, 6 of 8 at the L and 5 of 8 at the derivative with their known
  misses, and the cut on the rectangle;
- the size report: whole engine 216,489, 215,882 and 215,505 placed cells against 227,313, hub hold repair 614,
  622 and 604 against 630, tile 141 against 156;
- flat timing at SS and FF in both modes at the three engines.

Worst paths
-----------

The derivative's sign-off run at the release bars:

- setup, func SS: +32.3 ps, ``scan_in[14]`` to ``u_tile_7/scan_in[0]``, the func-mode scan budget, as at the L;
- hold, func FF: +4.8 ps, ``u_ingress_fifo.stage_data[186]`` to ``u_ingress_fifo.g_lane[2].u_regfile.u_macro_low``
  ``wdata_in[58]``, behind its fork cell;
- hold, func SS: +13.8 ps, ``scan_in[19]`` to the scan input of ``u_ingress_fifo.stage_data[15]``;
- flat, func SS: +20.4 ps at ``dsl_engine``, with the worst spinor hub share 535.6 ps (+115.4 ps) into
  ``u_tile_3/spin_data[0]`` from a bank select; flat hold at FF +4.6 ps.

Figures
-------

===================================  ====================  ====================  ====================
Figure                               L (2.0)               Rectangle (2.1)       64-word files (2.2)
===================================  ====================  ====================  ====================
setup, func SS                       +8.1 ps               +30.0 ps              +32.3 ps
hold, FF and SS                      +3.9, +12.7 ps        +3.8, +16.7 ps        +4.8, +13.8 ps
flat, setup SS and hold FF           +9.8, +3.9 ps         +27.1, +3.9 ps        +20.4, +4.6 ps
worst spinor hub share               558.3 ps, +89.7 ps    565.4 ps, +75.7 ps    535.6 ps, +115.4 ps
global route at placement            45 edges, +16.3 ps    27 edges, +48.9 ps    18 edges, +6.0 ps
power on the workload, TT            184.06 mW             183.69 mW             190.78 mW
site time, site energy               10.24 ns, 1.885 nJ    10.24 ns, 1.881 nJ    10.24 ns, 1.953 nJ
hub cell area                        8,462.71 um2          8,415.96 um2          8,462.01 um2
hold repair cells                    614                   622                   604
spare cells                          564, 1.00%            624, 1.12%            552, 1.00%
static IR drop, worse rail           0.61%                 0.83%                 0.71%
SLVT share                           6.9%                  4.1%                  9.7%
fabric register latency, SS mean     128.3 ps              129.6 ps              148.9 ps
clk_core at the hub registers, SS    420.7 ps, skew 24.7   428.7 ps, skew 33.5   385.0 ps, skew 26.6
===================================  ====================  ====================  ====================

The derivative's hold cells by cause at FF are 260 at ports, 299 at memory pins (275 on the ingress write side,
268 of them the cells before the forks, of which 8 of the 276 went in the hold recovery, and 24 on the egress read
side), 22 scan hops and 23 others.

Not run or open
---------------

- The hand-off of the derivative (``make handoff-readback-engine-rf64``) ran on the development build of 0351d5a,
  whose views the release build reproduces byte for byte; the hand-off of the tile, the L and the rectangle was not
  run again, since their views equal 2.1's, whose hand-off passed.
- The derivative's power margin is 0.45 mW, not the 1 mW that the plan asks (see Hold and power of the engine on
  64-word files).
