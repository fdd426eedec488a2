Macro plan of the rectangular engine
====================================

The derivative's first floorplan took the L's macro stack into the 347.76 um height: the FIFO row at 4.32 um,
spinor row 0 at 45.36 um, spinor row 1 at 170.64 um and the link row at 261.36 um, one margin below the north
edge. That leaves a crossbar corridor of 41.28 um (the L has 54.0 um) and hub strips of 19.696 um beside the bank
columns (the L has 17.1 um). Both tile columns start one margin above the south edge, so the 19.44 um that a
column of four tiles leaves go to the north margin, where the link row needs no tile ports.

We judged the plan by global routing of the placed database (`make route-probe`, flow/common/route_probe.tcl) on
both engines from the same stages and settings, at 8 threads, with the tile and netlist of release 2.0 and the
flow of commit c500d76. The rectangle overflows on fewer gcell edges than the L and places with more setup slack,
so the plan was accepted at its first run and no other was tried.

.. list-table::
   :header-rows: 1

   * - Run
     - Corridor (um)
     - Overflowed gcell edges
     - Markers south / middle / north third
     - Setup SS after placement (ps)
     - Hold FF after placement (ps)
   * - engine (the L, 2.0)
     - 54.0
     - 45 (M6 41, M3 2, M4 2)
     - 37 / 7 / 1
     - +16.3
     - -13.6
   * - rect-01-first
     - 41.28
     - 27 (M6 11, M4 9, M2 3, M3 2, M5 1, M7 1)
     - 5 / 19 / 3
     - +48.9
     - -13.7

The L's congestion sits along the east face of its western crossbar channel in the lower spinor row. The
rectangle's is spread through the corridor and the western channel, at most 3 tracks over on any edge. Hold
before the tree is mended on the tree and on global routes, as at the L.

.. image:: ../doc/images/congestion_place_engine.png
   :width: 240

.. image:: ../doc/images/congestion_place_engine_rect.png
   :width: 240

The full flow then routed the rectangle with no violation of the router's rules:

.. list-table::
   :header-rows: 1

   * - Stage
     - the L
     - rect-01-first
   * - Global route after the tree, overflowed edges
     - 22
     - 33
   * - Setup SS on global routes after the tree (ps)
     - +2.8
     - +5.6
   * - Setup SS after detailed routing (ps)
     - +16.4
     - +23.6
   * - Hold FF after detailed routing, before the ECO stage (ps)
     - -1.5
     - +1.9
   * - Router violations
     - 0
     - 0

The worst end after the rectangle's placement is inside the twist (twist_factor to product_high), where the L's
was the ingress handshake. Sign-off figures of the routed rectangle are in the release records.
