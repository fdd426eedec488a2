Power and added cells of release 1.0
====================================

We broke down the two layouts of release 1.0 by unit and by cause, on the release 1.0 sign-off run on
833007b: its power tables at TT on the workload, its fast-corner parasitics, and the final netlists, DEFs
and databases of the same build. ``scripts/power_breakdown.py`` gives power by unit and by group,
``scripts/added_cells.py`` the cells and cell area that layout added, and ``scripts/hold_causes.tcl`` the
cause of every hold buffer. Nothing was rebuilt.

Power by unit
-------------

The engine counts each tile at the tile run's own power (9.294 mW) and each memory at its Liberty power plus
the fixed add-on of the sign-off limits (3.0 mW a 256x128 SRAM, 1.5 mW a 128x64 register file). The rows add
up to the run's 220.813 mW exactly. The flat netlist keeps unit names on registers only, so the 44,034 hub
cells without one (synthesized gates and layout's buffers) are counted with the unit whose cells they drive,
or with their drivers where they feed only ports, tiles or memories. 48 port buffers of the tiles' scan
chains stay without a unit. Fill, tap and decap cells draw nothing.

From the release 1.0 sign-off run on 833007b, engine (mW at TT):

==================================  ======  ==========  ========  ========  ======
Unit                                Cells   Cell power  Add-on    Total     Share
==================================  ======  ==========  ========  ========  ======
``u_gather.u_link_feeder``          14,450  6.879                 6.879     3.1%
``u_gather.u_crossbar``             10,790  5.814                 5.814     2.6%
``u_sum``                           6,051   3.525                 3.525     1.6%
``u_gather.u_gather_control``       4,738   2.650                 2.650     1.2%
``u_twist``                         8,351   2.488                 2.488     1.1%
``u_ingress_fifo`` logic            2,719   1.329                 1.329     0.6%
``u_ingress_feeder``                2,113   0.978                 0.978     0.4%
``u_egress_fifo`` logic             1,681   0.539                 0.539     0.2%
``u_gather.u_address_generator``    1,881   0.478                 0.478     0.2%
``u_egress_feeder``                 929     0.385                 0.385     0.2%
reset, top and scan port cells      130     0.044                 0.044     0.0%
clock tree (``clkbuf_*``)           551     6.923                 6.923     3.1%
spinor banks                        8       25.531      24.000    49.531    22.4%
ingress register files              4       20.782      6.000     26.782    12.1%
link banks                          4       12.742      12.000    24.742    11.2%
egress register files               2       10.375      3.000     13.375    6.1%
tiles                               8                   74.353    74.353    33.7%
total                               54,410  101.460     119.353   220.813
==================================  ======  ==========  ========  ========  ======

Tile, from the same run:

==============================  ======  ========  ======
Unit                            Cells   Total     Share
==============================  ======  ========  ======
``u_multiplier``                13,141  5.598     60.2%
``u_projector``                 3,514   1.630     17.5%
``u_reconstruct``               2,860   0.651     7.0%
``u_sequencer``                 180     0.086     0.9%
top registers                   15      0.006     0.1%
clock tree (``clkbuf_*``)       141     1.324     14.2%
total                           19,851  9.294
==============================  ======  ========  ======

Power by group
--------------

The clock network is every instance named ``clkbuf_*`` (the tree's buffers and inverters) and every ``ICG*``
clock gate. Registers are the SDFH, SDFL and DFF flops and the DHL and DLL latches. Memories are the masters
with a fixed add-on, tiles the hardened blocks, and combinational logic is everything else, layout's
data-path buffers included. At both levels these groups equal the run's own clock, sequential and
combinational figures to the microwatt.

=====================  ==============  ==============
Group                  Tile (mW)       Engine (mW)
=====================  ==============  ==============
clock network          1.334 (14.4%)   6.923 (3.1%)
registers              3.768 (40.5%)   14.868 (6.7%)
combinational logic    4.192 (45.1%)   10.239 (4.6%)
memories                               114.430 (51.8%)
tiles                                  74.353 (33.7%)
total                  9.294           220.813
=====================  ==============  ==============

The memories and tiles take 85% of the engine. The hub's own 32.0 mW is nearly half registers, and its
clock tree draws as much as the link feeder, the largest unit. Of the cells that layout added, the engine's
timing repair buffers draw 5.49 mW and its 2,690 hold buffers 0.24 mW.

Cells that layout added
-----------------------

From ``make size-report``'s script on the release 1.0 build of 833007b, with cell sizes from the kit's cell
LEFs. The final areas equal the sign-off run's ``cell_area_um2`` at both levels.

==============================  ====================  ====================
Class                           Tile                  Engine
==============================  ====================  ====================
synthesized cells               18,028, 2,710.6 um2   42,203, 6,233.7 um2
final cells                     19,851, 3,135.7 um2   54,384, 8,274.2 um2
removed or renamed              364, 29.5 um2         750, 80.7 um2
hold buffers                    1,078, 88.0 um2       2,690, 198.7 um2
timing repair buffers           543, 50.5 um2         7,923, 915.1 um2
clock tree                      141, 34.0 um2         551, 106.1 um2
port buffers                    215, 16.5 um2         423, 31.6 um2
memory input buffers            0                     383, 16.8 um2
slew, load and length repair    0                     311, 38.8 um2
resized or remapped             210, 21.5 um2         648, 73.3 um2
other (tie cells)               0                     2, 0.1 um2
==============================  ====================  ====================

Resized or remapped cells replace removed ones, so the net growth is the final area less the synthesized
one: 425 um2 (16%) in the tile and 2,040 um2 (33%) at the engine, where timing repair alone is 915 um2.

Hold buffers by cause
---------------------

Each chain of hold buffers is classified by the worst hold path through it at FF in functional mode, on the
sign-off parasitics, in this order: a scan hop (a flop's QN straight to the next flop's SI), a path from an
input port, a path into a memory pin, and the rest. The sessions read the same worst hold slack as sign-off
(+9.6 ps in the tile, +6.8 ps at the engine).

=============  ==========================  ==========================
Cause          Tile: chains, cells, area   Engine: chains, cells, area
=============  ==========================  ==========================
scan hop       743, 760, 57.3 um2          495, 766, 50.7 um2
port           125, 312, 30.2 um2          262, 533, 52.0 um2
memory pin     0                           445, 697, 53.4 um2
other          6, 6, 0.4 um2               407, 694, 42.6 um2
total          874, 1,078, 88.0 um2        1,609, 2,690, 198.7 um2
=============  ==========================  ==========================

- Scan hops. The launch and capture clocks differ by -4.1 to +4.1 ps in the tile and -9.3 to +7.0 ps at the
  engine, about zero on average, so the buffers pay for the hop's own short delay against the 8 ps
  uncertainty and the derates, not for skew. In the tile 670 of the 743 hops join flops behind different
  clock gates and 10 share a leaf net. The hub has no clock gates, and none of its hops shares a leaf net.
- Ports. At the engine 256 chains (523 cells, 51.2 um2) carry ``in_data`` straight to the ingress register
  files' ``wdata_in`` with the zero minimum input delay against the propagated memory clock. In the tile
  ``spin_data`` (193 cells) and ``link_data`` (67 cells) lead.
- Memory pins. The memory clock arrives within -13.8 to +11.7 ps of the launching register (means -7.3 ps
  at the ingress register files, -3.7 ps at the egress ones, -0.4 ps at the spinor banks and +7.3 ps at the
  link banks), so these buffers meet the memories' own hold times. The spinor banks take 384 cells
  (29.0 um2), the egress register files 227, the link banks 59 and the ingress register files 27.
- Other. At the engine 217 chains (428 cells, 26.0 um2) sit between the tiles' ``res_data`` outputs and the
  ``u_sum`` registers, and their worst path now has +42.1 ps, far above what hold needs. The layout
  tool's hold repair pads every end that meets the margin narrowly on wires that it takes a little worse
  than estimated, and most of these were such ends at global routing. The other 190
  chains (266 cells) are flop-to-flop data paths, whose endpoints lie in the crossbar (70), the ingress
  feeder (65), the link feeder (51), the gather control (32) and elsewhere (26).

Not run, or estimates
---------------------

- Power is at TT on the sign-off run's workload activity only. The memories' Liberty views are typical only
  and their add-ons are the requirements' estimates, so every memory figure is an estimate.
- Hold causes were read in functional mode at FF only, so shift mode and hold at SS were not classified. A
  chain is classified by its worst path, and its other endpoints can have another cause.
- The engine's sessions read each tile through its Liberty view, written on the flow's own parasitics.
- The scripts were run directly on the 1.0 build. ``make power-breakdown``, ``make hold-causes`` and
  ``make size-report`` now run them on the current build and its last sign-off runs.
