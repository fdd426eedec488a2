Tile size and the multiplier count
==================================

The first synthesis of the tile at SS with LVT cells, one run per value of ``MULTIPLIERS``, gave these counts
(tile RTL at commit c33c78c, the project's synthesis script and ``constraints/tile_func.sdc``).

.. list-table::
   :header-rows: 1

   * - MULTIPLIERS
     - Cells
     - Registers
     - Area (um2)
     - Cycles a site
   * - 1
     - 11,086
     - 3,065
     - 1,771.8
     - 36
   * - 2
     - 14,015
     - 3,188
     - 2,192.0
     - 18
   * - 3
     - 18,028
     - 3,321
     - 2,710.6
     - 12

The requirements estimate 27,000 cells a tile. Three multipliers come nearest, so the shared package now sets
``MULTIPLIERS`` to 3. Even so the tile is a third under the estimate. Most registers are storage that the function
needs (accumulators 864, ring 768, result store 576, link buffer 288), and the products are carry-save trees, so
nothing was padded or cut to meet the figure.

With three multipliers the tile port carries a beat in every cycle and the workload ran at 12.29 cycles a site
(bench ``test=workload``, engine at commit f98fb90), against a bound of 13.2.

The first engine synthesis with the tiles as black boxes gave 43,517 hub cells (9,614 flops) against the
estimate of 19,000. The link feeder's stream buffers (2,304 flops) and the crossbar's data and hold registers
(1,536 flops) are most of the difference, with the twist (about 6,700 cells) and the sum (about 4,500).
