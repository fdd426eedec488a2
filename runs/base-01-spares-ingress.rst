Base revision 1.3: ingress stage, fabric clock and spare cells
==============================================================

Release 1.3 builds the tile and the engine from RTL by the full flow, with the twist selection of release 1.2 in
the sources, a stage register on the ingress write, and spare cells at both levels. This record covers the fabric
clock tree before and after, the hold repair by cause, the spare cells, the worst paths against release 1.2, and
what failed on the way. The figures of the release build come from the runs named under Figures.

Fabric clock tree
-----------------

In release 1.2 the ingress register files took their write data, address and enable from the pins, so their
write clocks had to lead the fabric registers by 140 ps at SS, and eight buffers at the root of the fabric tree
delayed every fabric register to give that lead. With the stage, the register files take all their inputs from
registers, and the flow now builds the fabric tree as follows:

- no root delay and no special lead for the ingress write;
- the six fabric memory gates hang on the port net, placed by the pin, as LVT ICGx4;
- the stage's 16 gates leave the tree before it is built and hang on a tap of their own (BUFx12f) on the port
  net, as LVT ICGx4, each driving its 16 flops with no buffer;
- each ``in_data`` pin's port buffer is a delay cell (HB4);
- hold cells that setup repair put in before the tree, against ideal clocks, are removed before the tree is
  built, and the tree stage repairs only hold misses beyond 30 ps, leaving the rest to routing.

The figures below are from ``make integration-figures`` on the layouts of the release run, in ps from the clock
edge at the driving cell of the clock port, as the mean of early and late arrival. The 1.2 column is the
release 1.2 run's.

=================================================  =================  =================
Figure                                             1.2                1.3
=================================================  =================  =================
Root buffers whose only job is delay               8                  0
Fabric registers, SS (mean, min to max)            259                122.9 (116.3 to 126.7)
Fabric registers, FF (mean)                        153                68.8
Fabric registers                                   355                632
Fabric memory clocks, SS (min to max)              132.6 to 210.8     109.8 to 129.0
Fabric memory clocks, FF (min to max)              67.0 to 113.5      57.1 to 75.7
Core hub registers, SS (mean)                      about 397          403.6
Core hub registers, FF (mean)                      about 241          244.2
=================================================  =================  =================

The fabric memories are clocked 5.4 ps ahead of the fabric registers' mean at SS and 4.1 ps at FF, short of
the 50 ps of hold that the register files' inputs need, as the plan expected. ``scripts/check_clock_tree.py``
finds no buffer on the fabric tree whose only load is another buffer; on release 1.2's layout it finds eight.

Attempts
--------

Each line below is one routed trial of the engine on the way to the release flow, judged by the flow's own timing
of the final database at FF with its extracted parasitics (``scripts/hold_causes.tcl``) and at SS for latency
(mean of early and late arrival). Latencies are of the fabric registers other than the stage. The tile's views
changed between some trials, when the spare mix changed, and the tree came out with a different depth each time,
so neighbouring lines differ by more than their change alone.

.. list-table::
   :header-rows: 1

   * - Trial
     - Hold cells (port, memory)
     - Fabric latency SS
     - Outcome
   * - stage gates on the tree, below leaf buffers
     - 892 (260, 507)
     - 145.5 ps
     - the tree stage padded the register files' inputs against placement estimates, two cells a pin
   * - the same, HB3 and HB4 only, tree stage repairs only misses beyond 30 ps
     - 653 (261, 283)
     - about 145 ps
     - one cell a register-file pin; the stage's inputs still take one each
   * - stage gates moved one level up, RVT x1 with the buffer below
     - 667 (248, 323)
     - 162 ps
     - the 16 gates load the root buffer, and every other register is later
   * - stage gates on the port net
     - 1,056 (172, 764)
     - 208.8 ps
     - the port net's load delays the whole tree past the 170 ps target
   * - one level up, LVT x4 with no buffer below
     - 536 (42, 397)
     - 158.8 ps
     - best count, but with the next tile views the tree came out at 195 ps
   * - off the tree on a port tap, LVT x4
     - 790 (254, 495)
     - 150 ps
     - the sign-off reference register falls near the stage, so the stage's inputs still need a cell each
   * - off the tree, tapped below the root buffer
     - 656 (519, 94)
     - 148 ps
     - the stage comes 16 ps late: two cells at each stage input
   * - port tap, LVT fabric memory gates, RVT stage gates, pre-tree hold cells removed
     - 601 (261, 297)
     - 151.6 ps
     - within the bar; the tile's DRC then failed on a spare AOI21x1 (see Spare cells)
   * - the same with the tile's new spare mix
     - 648 (310, 298)
     - 127 ps
     - the tree came out faster than the stage, and some stage inputs took two cells
   * - port tap, LVT stage gates, port delay cells (release flow)
     - 609 (261, 307)
     - 122.9 ps
     - one cell at each stage input, the port buffer itself

A route stage of one trial also ran into a single slew miss at a core memory gate's clock pin (322 ps against
320), which made the stage repair the design on global routes and add 14,964 buffers. The core memories' taps are
BUFx8 since, and the route stage reports any miss before it repairs.

Hold repair by cause
--------------------

From ``make hold-causes`` on the release layouts with the sign-off parasitics at FF, func mode. The bar of the
hub is 1.1's 69, plus one for each of the 304 register-file inputs on ``clk_fab`` (four write ports of 72 pins and
two read ports of 8), plus one for each of the 257 stage flops: 630.

=====================================================  ======  ======
Cause                                                  1.1     1.3
=====================================================  ======  ======
Hub, scan hops                                         32      26
Hub, ``in_data`` to the stage (port delay cells)       0       256
Hub, other ports (``out_ready``, ``scan_in``)          4       5
Hub, register files' inputs on ``clk_fab``             2       307
Hub, SRAM inputs                                       20      0
Hub, other flop to flop                                11      15
Hub, total (bar 630)                                   69      609
Tile, total (bar 82)                                   82      79
=====================================================  ======  ======

Of the 307 cells at the register files' inputs, 293 are on the write side of the ingress files (289 of its 288
data, address and enable pins and one shared chain end) and 14 on the read address of the egress files.

Spare cells
-----------

From ``make spares-tile spares-engine`` on the release layouts. Placed cells are standard cells without fill,
decap and taps; the distance runs from each logic cell's centre to the centre of the nearest complete cluster.

========================  ===========================  ===========================
Figure                    Tile                         Hub
========================  ===========================  ===========================
Clusters                  16 (a 4 x 4 grid)            43, six in the crossbar channels
Spare cells               192                          516
Share of placed cells     1.01% of 19,052              0.96% of 53,743
Worst distance            12.87 um (limit 20)          28.60 um (limit 30)
Cell area                 25.9 um2                     69.9 um2
========================  ===========================  ===========================

Each cluster holds two SDFHx1, XNOR2x1, AO22x1, AO21x1, OA21x2, NAND2x1, NOR2x1, INVx1, INVx2, BUFx2 and a
TIELOx1, all LVT. Repair sized three of the hub's 86 spare flops above x2. The tile's first release build took
AOI21x1 and OAI21x1 for the AND-OR and OR-AND gates, and the tile's DRC found one V0.M1.AUX.3 violation in a
spare AOI21x1, where the router had widened the cell's M1 pin over a V0 to join its three tied inputs. The
AND-OR and OR-AND gates are AO21x1 and OA21x2 since, and the DRC passed at both levels.

Worst paths
-----------

Sign-off's func mode, release 1.2 run against release 1.3 run.

.. list-table::
   :header-rows: 1

   * - Corner and check
     - Worst path in 1.3
     - 1.2
     - 1.3
   * - SS setup
     - ``u_sum.capture_part[3][1][0]`` to ``u_sum.half_sum[0][1][25]``
     - +35.3 ps
     - +29.7 ps
   * - SS hold
     - ``u_twist.twist_factor[9]`` to ``u_sum.sum_data[96]``
     - +19.1 ps
     - +7.4 ps
   * - FF setup
     - ``scan_in[14]`` to ``u_tile_7``
     - +195.6 ps
     - +184.9 ps
   * - FF hold
     - ``spare_c29_flop_1`` to ``u_twist.delayed_sum[0][12]``, a scan hop
     - +5.8 ps
     - +4.5 ps
   * - FF hold, ``clk_fab``
     - ``u_ingress_fifo.write_pointer[1]`` to an ingress register file
     -
     - +4.8 ps

In 1.2 the SS setup path was the twist multiply's. The flat timing across the hierarchy gives setup +29.3 ps at
SS and hold +4.4 ps at FF (1.2: +35.2 and +5.8). The tile alone gives setup +10.8 ps at SS and hold +3.3 ps at
FF (1.2: +17.2 and +7.7).

What failed or went unchecked
-----------------------------

- The hold counts and the fabric latency moved by tens of cells and picoseconds between layouts that differed
  only a little (the attempts above), so the margins of the release build, 21 cells under the hub's bar and 24.4
  um2 under its area bar, are within that spread.
- The fabric memories lead the fabric registers by only about 5 ps; the register files' inputs take delay cells.
- The port delay cells of ``in_data`` are counted as hold repair; without them each stage input took a buffer and
  a delay cell.
- Repair sizes a few spare flops up to x4; the spare check reports it and does not judge it.
- No ECO that reconnects a spare cell was run.
- The sign-off command's bench cannot look inside the FIFO, so the register-file row checker runs only in
  ``make ingress-bench``. Two mutants of the FIFO's unit draw survive, which only power shows.
- The tile's hold at FF fell from +7.7 to +3.3 ps, against a 10 ps margin that its ECO stage does not enforce.
