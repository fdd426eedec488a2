Macro plan of the engine on 64-word files
=========================================

The derivative's twelve register file halves stand in two FIFO rows in the L's FIFO columns, the low halves in the
L's row at 4.32 um and the high halves above them at 34.56 um, the first row on the 2.16 um grid above 4.32 + 28.0
+ 2.16 = 34.48 um. The stack's top is then 62.56 um against the L's 37.92 um. With the L's gaps of 5.4 um, plan A
puts spinor row 0 at 69.12 um, spinor row 1 at 183.6 um and the link row at 274.32 um, which leaves a crossbar
corridor of 30.48 um (the L has 54.24 um, the rectangle 41.28 um). That is narrower than the 32.4 um at which the
L's first floorplan still overflowed 43 gcells, so the plan was judged by global routing before any detailed
routing.

Plan B cuts the gap above the FIFO stack and the gap below the link row from 5.4 to 2.16 um, the halos of the two
rows (``fifo_gap`` and ``link_gap`` in flow/engine_rf64/setup.tcl). Spinor row 0 moves down to 64.8 um and spinor
row 1 up to 187.92 um, for a corridor of 39.12 um. Both plans keep the L's bank columns (95.04, 132.624, 149.472
and 187.056 um) and FIFO columns (91.584, 121.392, 130.032, 159.84, 168.48 and 198.288 um).

We ran ``make route-probe`` (flow/common/route_probe.tcl) at 8 threads on the layouts of commit 57a366b, plan B
with its two settings changed, and the L from the same stages and settings. A plan is accepted when it overflows
on no more gcell edges than the L and its setup at SS after placement is within 5% of the period (41.7 ps).

.. list-table::
   :header-rows: 1

   * - Run
     - Corridor (um)
     - Overflowed gcell edges
     - Markers south / middle / north third
     - Setup SS on global routes after placement (ps)
     - Hold FF after placement (ps)
   * - engine (the L, 2.0)
     - 54.24
     - 45
     - 37 / 7 / 1
     - +16.3
     - -13.6
   * - rf64-01-plan-a
     - 30.48
     - 18
     - 9 / 9 / 0
     - +6.0
     - -10.8
   * - rf64-01-plan-b
     - 39.12
     - 36
     - 9 / 27 / 0
     - +5.3
     - -10.1

Plan A met both rules at its first run and was accepted. Plan B was run beside it for the record. Its wider
corridor overflows on twice as many edges, all of the extra ones in the middle third at the mouths of the
crossbar channels, where their wires turn into the corridor. A wider corridor therefore gained nothing here.
Setup and hold are within a picosecond of A's. Hold before the tree is mended on the tree and on
global routes, as at the L.

.. image:: ../doc/images/congestion_place_engine.png
   :width: 240

.. image:: ../doc/images/congestion_place_engine_rf64.png
   :width: 240

The maps show the L (left) and plan A (right). The L's congestion sits along the east face of its western
crossbar channel in spinor row 0. Plan A's is spread over the channel faces of both spinor rows and the corridor
between them, with none in the north third.

The same layouts also showed the stall replicas drawn away from their tiles. With no rule, placement put the
replicas of ``u_tile_0``, ``u_tile_4`` and ``u_tile_6`` north of their tiles, since the FIFO rows fill the south of
the hub beside them. The floorplan now fixes each replica at the hub edge facing its tile, level with its stall
pin, and all eight stand there at placement.

Not run: the third kind of candidate, the FIFO rows moved closer to the south edge than 4.32 um, because plan A was
accepted first. The gap between the two FIFO rows is already 2.16 um in both plans. Plan B's congestion map is not
kept, since the probe writes one picture for each level, and B went no further than the probe. Detailed routing,
DRC and sign-off of plan A are those of the release run, and this record gives no routed figure.
