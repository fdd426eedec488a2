Tile assertions in the engine's netlist simulation
==================================================

The first whole sign-off run of the engine failed gatesim on all 24 items. At the engine the hub is simulated as
its synthesized netlist and the tiles as their RTL, from random start states::

    fail synth/test=workload: fails from seed2, ones: %Error: dsl_tile_multiplier.sv:119: Assertion failed in
    dsl_engine_tb.dut.u_u_tile_1.u_multiplier.link_beat_range: 'assert' failed.

The tile's assertions were disabled only by the tile's ``rst_n``, which comes from a register in the engine and
is itself random until the raw reset has passed the synchronizers and the four-cycle delay. In those first cycles
the assertions judged random inputs. No register can tell a tile that a reset has been seen, because it starts
random too.

Fix (an RTL change after the freeze, for this failing check): the five assertions inside the tile were removed. No
other assertion bounded ``spin_beat`` or ``link_beat`` or held ``site_start`` to the end of a slot, so the removal
weakened the checks. The five are back in the tile, armed only after a reset that the hub's own reset explains (run
record Tile checks restored). The result-beat rule of finding R4 was written again at the engine top, on the tile
ports: a tile whose edge the stall suppressed presents no beat in the next cycle. It is disabled while the core
reset or hold is active, and the hub's registers that it reads are simulated as a netlist in the engine's gatesim,
so it does not run there.

The engine's assertion was seen to fail on a copy of the design in which ``res_valid`` ignores the stall::

    fail run/test=conflict: %Error: dsl_engine.sv:539: Assertion failed in dsl_engine_tb.dut.g_beat_check[0].beat_once

The bench passes on the changed RTL (design 14 of 14, bench 16 of 16). The tile's synthesized netlist does not
change, because synthesis ignores assertions.
