Integration notes
=================

The engine is delivered as one hardened block with eight copies of one hardened tile inside. This note is for
the chip's top-level owner: what the views are, how the block is clocked, powered and tested, and what the
views leave out.

Views
-----

``make engine`` and ``make tile`` build every view from the repository. The files land under ``build/``.

.. list-table::
   :header-rows: 1

   * - View
     - Tile
     - Engine
   * - Layout
     - ``build/tile/final.gds``
     - ``build/engine/final.gds`` (tiles and memories merged in)
   * - Abstract
     - ``build/tile/dsl_tile.lef``
     - ``build/engine/dsl_engine.lef``
   * - Timing
     - ``build/tile/dsl_tile_{ss,tt,ff}.lib``
     - ``build/engine/dsl_engine_{ss,tt,ff}.lib``
   * - Netlist
     - ``build/tile/final.v``
     - ``build/engine/final.v``
   * - Parasitics
     - ``build/tile/final.spef``
     - ``build/engine/final.spef``
   * - Constraints
     - ``constraints/tile_func.sdc``, ``tile_shift.sdc``
     - ``constraints/engine_func.sdc``, ``engine_shift.sdc``

Each Liberty view is written in a session with one corner loaded and from constraints without driving cells, so
that a fast view does not carry the slow corner's clock-to-output and the clock port's driver is not counted into
every arc. The memories' views are typical only, so every figure that rests on them is an estimate, and the
constraints derate the memories by 10% each way.

Outline and pins
----------------

The engine is an L. The northeast quarter of its bounding box is left for the node's torus-link controller, and
no pin, cell or wire lies on or inside the notch. Ingress and egress pins are on the south edge under the hub,
``done`` is on the west edge, and the scan pins of each tile leave near that tile. The tile has all of its 217
pins on its east edge. The tile copies in the southeast quarter are mirrored about the vertical axis.

Clocks
------

``clk_core`` (0.889 ns) and ``clk_fab`` (1.333 ns) are asynchronous. They meet only in the six two-clock FIFOs and
the reset synchronizers, and every such path is held to one core period by ``set_max_delay``. The engine's tree
feeds each tile's ``clk`` pin early by the tile's own insertion delay, so that the tile registers, the hub
registers and the memories see one balanced clock. Port budgets count from the mean clock arrival at the
registers.

Power
-----

Signals use M1 to M7. M8 and M9 carry the supplies, with M7 straps landing on the tiles' M6 supply pins. The
grid is fed from a micro-bump array, one rail's bumps on a 50 um square pitch with the other rail's offset by half
a pitch, 16 um pads, each pad feeding the M9 straps that it covers. The static drop limit of 2% per rail is split
as 0.5% inside the tile and 1.5% at the engine.

Test
----

Full scan with SDFH flops, which invert at each stage. The engine has 20 chains: chains 0 to 15 run through the
tiles (two per tile, chain ``2i`` and ``2i + 1`` for tile ``i``), 16 to 18 are the hub's core chains and 19 the
fabric chain. Chains never mix clocks. Clock gates are ICG cells with their test pin on ``scan_en``. Shift mode
runs every clock at 10 ns with ``scan_en`` high.

Resets
------

Both resets are asynchronous at the ports and active low. Each must be held for at least four cycles of the
slower clock. The ports close before the logic behind them enters reset and reopen when both sides have left
it. After a reset the engine drops beats until one arrives with ``in_first`` high.
