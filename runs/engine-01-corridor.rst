Engine congestion between the crossbar channels
===============================================

The first engine placement with the real hub netlist and the routed tile's pins had 2,492 overflowed gcells at
global route. The overflow sat in the corridor between the two spinor rows, where traffic between the two
crossbar channels crosses the middle banks and M6 is the only free horizontal layer.

The corridor was widened from 10.8 to 32.4 um. Overflow fell to 43 gcells (0.1% of the die over capacity). Soft
blockages at the mouths of the crossbar channels changed little (118 to 114) and were kept.

The scan ports had been placed on the north edge, and the worst functional path ran from ``u_tile_6`` to
``scan_out[13]`` at -104 ps, because functional mode gives the scan ports the fabric budget. With each tile's
chains leaving near that tile the worst path was +4.1 ps at SS after placement, with hold at -20 ps before the
clock tree.

.. list-table::
   :header-rows: 1

   * - Run
     - Corridor (um)
     - Overflowed gcells
     - Setup SS after placement (ps)
   * - engine-01-floorplan
     - 10.8
     - 2,492
     - -104
   * - engine-02-corridor
     - 32.4
     - 43
     - +4.1
