Tile checks restored
====================

The RTL freeze of release 1.0 removed five assertions from the tile, because they fired in the engine's netlist
simulation before the tile's reset had arrived (run record Tile assertions in the engine's netlist simulation).
That record said that the gather checks the beat ranges and the start rule at their source. It does not. The
crossbar's assertions check a single source, the latency and the tile number of each beat, and the gather
control's and the link feeder's check grants, loads and queues. None bounds a beat index or holds ``site_start``
to the end of a slot, and the engine's ``beat_once`` passes a ``res_valid`` that is stuck high or raised outside
the emit cycles. The tile ignores a misplaced start and drops a beat index of 12 to 15 or an element of 9 to 15
without a sign, so such a fault in the hub showed only as wrong data at the egress, if at all.

Fix
---

The five checks stand again with their original properties, in the projector (``spin_beat_range``), the
multiplier (``link_beat_range``) and the sequencer (``site_start_in_slot``, ``beat_once``, ``beat_advances``).
Each unit arms them at the first low ``rst_n`` from its third ``clk`` edge on, with two registers that start at
zero in simulation and load nothing else, so synthesis drops them. In a random start state the hub's tile reset
register and the tile's ``rst_n_q`` can both start low while the hub runs, but from the third edge a low
``rst_n`` can only come from the hub's ``core_rst``, and the hub's registers are reset with it. The engine's
``beat_once`` stays.

No other check was removed or weakened for this reason. The history of ``rtl/``, ``tb/`` and ``models/`` shows
no other assertion taken out.

Cuts
----

``make tile-checks-cut`` (in CI) runs the engine bench (``+test=workload``) on five copies of the sources, each
with one fault from ``tests/cases`` that the hub cannot produce, and requires each run to stop on its check. The
same target on the sources before the fix, with the same patches:

.. list-table::
   :header-rows: 1

   * - Copy
     - Fault
     - Before the fix
     - After the fix
   * - ``spin_beat_12``
     - beat 11 captured as 12
     - BENCH FAIL (672 errors), no check
     - stops on ``u_projector.spin_beat_range``
   * - ``link_beat_9``
     - element 8 captured as 9
     - BENCH FAIL (448 errors), no check
     - stops on ``u_multiplier.link_beat_range``
   * - ``start_mid_slot``
     - ``site_start`` also high at ``emit_start``, one cycle before the end of the slot
     - BENCH PASS
     - stops on ``u_sequencer.site_start_in_slot``
   * - ``stray_res_valid``
     - ``res_valid`` also after the start edge of a slot
     - BENCH FAIL (1346 errors), the engine's ``beat_once`` silent
     - stops on ``u_sequencer.beat_once``
   * - ``beat_repeated``
     - result beat 4 repeated without end
     - BENCH FAIL (147 errors), a gather check at the egress count
     - stops on ``u_sequencer.beat_advances``

The misplaced start passes the bench, because the tile ignores it. Only the restored check shows it.

Netlists
--------

Synthesis drops the assertions and the arming registers. ``make release-compare`` with the build of the 2.2
sources as the reference (commit e5e2c98) against a build of the fixed sources, both from empty build folders at
eight threads::

    PASS tile/synth.v: byte-equal
    PASS tile/final.def: byte-equal
    PASS tile/dsl_tile_ss.lib: byte-equal
    PASS engine/synth.v: byte-equal
    PASS engine/final.def: byte-equal
    PASS engine_rect/final.def: byte-equal
    PASS engine_rf64/synth.v: byte-equal
    PASS engine_rf64/final.def: byte-equal
    compare_builds: 22 views equal

So no layout is rebuilt, and no ECO or metal change is needed.

Sign-off
--------

``make signoff THREADS=8`` ran on commit f9bc0fb (the fixed sources) with an empty build folder in 4,651 s. It
built all four levels, ran the sign-off command at each with the release bars, one whole run at a time, and passed
every own check::

    SIGNOFF PASS tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS engine: 31 passed; not applicable: frozen, antenna, faults
    SIGNOFF PASS engine_rect: 31 passed; not applicable: frozen, antenna, faults
    SIGNOFF PASS engine_rf64: 31 passed; not applicable: frozen, antenna, faults

The function checks, with the tiles as RTL under the hub's synthesized and final netlists in gatesim from three
random starts and all ones:

.. list-table::
   :header-rows: 1

   * - Level
     - bench
     - gatesim
     - coverage
     - mutants (all, control)
   * - ``tile`` (through the engine bench)
     - 15 of 15
     - 24 of 24
     - 3 of 3
     - 100%, 95%
   * - ``engine``
     - 16 of 16
     - 24 of 24
     - 3 of 3
     - 96.7%, 100%
   * - ``engine_rect``
     - 16 of 16
     - 24 of 24
     - 3 of 3
     - 96.7%, 100%
   * - ``engine_rf64``
     - 16 of 16
     - 24 of 24
     - 3 of 3
     - 96.7%, 100%

No check of the tile fired in any run. The scores are those of the earlier releases, and the survivors are those
listed in the run record Mutant survivors and the tests that answer them: at the tile survivor 107 (the
sequencer's reset stuck at 0 in the chain gate's enable), at the engines survivor 10 (a crossbar data valid stuck
at 1). The record check passed at all four levels, so the figures stay those of ``runs/signoff.csv``.

Random starts of the hub's RTL
------------------------------

The sign-off command's netlist runs start the hub's netlist at random, with the tiles as RTL. As a probe beyond
them, 24 runs of the engine bench (``workload`` and ``reset_both``, seeds 1 to 12) started the whole engine RTL
from random states. No tile check fired in any of them. The hub's own gather assertions fired before the reset in
12 of the 24, because they are disabled only by the hub's ``rst``, which starts random there. No sign-off or
project run simulates the hub's RTL from a random start, so this stays a listed weakness of those checks.
