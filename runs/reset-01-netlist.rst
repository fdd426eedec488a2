Reset check on the netlists
===========================

The four-state reset check (``tb/dsl_reset_xcheck_tb.sv``) starts the engine from X, applies both resets at
their minimum length, then each reset alone, and runs twice, the second time with ``long_done`` set. It
requires ``in_ready``, ``out_valid`` and ``done`` to be known once a reset has acted, and three cycles of
``done`` in all. Until now it ran on the RTL only, and the ECO 2 record said that on the synthesized netlist
it stopped after 24 of 48 words for a cause not found.

``make reset-xcheck-netlist`` now runs the same bench on the engine's synthesized netlist with the tile's
netlist in every tile and the SRAM and register file models, from X on the kit's cell models without their
timing, at 0.833 ns. ``make reset-xcheck-final`` does the same on both final netlists, and
``RESET_XCHECK_ENGINE`` and ``RESET_XCHECK_TILE`` take any other pair, such as a release's. The verdict is
the RTL check's: exit status 0 and ``BENCH PASS`` as the last line.

Cause
-----

The engine level's netlists of 1.3 and 1.4 are one and the same (1.3's function). Release 1.4 added
``long_done`` only at level ``engine_eco2``, from spare cells on the 1.3 database, so header bit 69, the
register ``u_ingress_feeder.cfg_long_done`` and ``run_done_delayed`` exist only in that level's netlists. In
the base netlist the next state of ``done$_DFF_P_`` is ``run_done`` alone, and the second run's ``done``
falls after one cycle::

    ERROR: tb/dsl_reset_xcheck_tb.sv:133: the run gave 1 cycles of done, with long_done 1
    2 cycles of done, 586.0 ns
    BENCH FAIL (1 errors)

This is a difference in function, not an unknown. A probe bound into the bench printed the three outputs at
every edge of their clocks (440 ``clk_fab`` and 703 ``clk_core`` edges). In the RTL and in every netlist the
last unknown is at 1.550 ns on ``clk_fab`` and 2.083 ns on ``clk_core``, inside the first reset, and the
traces of the base netlists differ from the RTL's at exactly one edge::

    < trace core 582.684 done 1
    ---
    > trace core 582.684 done 0

The ECO level's netlists, which carry 1.4's function, and the 2.0 base give the RTL's trace at every edge.
Each run delivers 48 egress words, as the RTL does (all of them unknown, since the banks are never written).
Icarus Verilog on the base synthesized netlist gave the same error line.

We could not reproduce a run that stops after 24 words. No log of it was kept. The nearest failure came
from the scan shift simulation's cell models, which give every flop 1 ns from clock to output. That is longer
than the core period, so every pulse is stretched and the first ``done`` comes 122 ns late. With them even
the ECO level fails::

    ERROR: tb/dsl_reset_xcheck_tb.sv:133: the run gave 2 cycles of done, with long_done 0
    ERROR: tb/dsl_reset_xcheck_tb.sv:133: the run gave 4 cycles of done, with long_done 1

The new script gives the flops 10 ps, one step of the models' time precision.

================================================  =========  ============================================
Netlists (engine, tile)                           Function   Result at 0.833 ns
================================================  =========  ============================================
1.3 and 1.4 engine level, synthesized             1.3        FAIL, one cycle of ``done`` with long_done
1.3 and 1.4 engine level, final                   1.3        FAIL, the same
1.4 ``engine_eco2``, synthesized                  1.4        PASS, 3 cycles of ``done``
1.4 ``engine_eco2``, final                        1.4        PASS, 3 cycles of ``done``
2.0 base, synthesized from 28440c1                1.4        PASS, 3 cycles of ``done``
2.0 with the tile's registered reset, synthesized 1.4        PASS, 3 cycles of ``done``
1.4 ``engine_eco2``, final, 1 ns clock to output  1.4        FAIL, ``done`` stretched in both runs
1.3 engine level, synthesized, with 1.3's bench   1.3        PASS, 2 pulses of ``done``
================================================  =========  ============================================

Seeds 2, 3 and 7 and the 1.4 period of 0.889 ns gave the same results, and so did a run with the timing
checks on.

Fix
---

Neither the RTL nor the bench needs a change. A release's reset check on netlists must run on the level that
carries its function, which for 1.4 is ``engine_eco2``. Release 2.0 has the ECO merged into ``rtl/``, so
the engine level is the right one again.

``make own-checks`` now runs the check on both final netlists and its cut. ``make reset-xcheck-netlist-cut``
feeds the output of the register behind the ``done`` port back to its own input in a copy of the netlist. The
register is found through the port's buffers and inverters. The check must fail on it::

    reset_xcheck_netlist: register done$_DFF_P_ holds its own value in .../reset_xcheck_cut/netlist_cut.v
    ERROR: tb/dsl_reset_xcheck_tb.sv:85: done is unknown at 14.578 ns
    BENCH FAIL (8383 errors)

The RTL check in ``make own-checks`` now also runs at 0.833 ns.

Unchecked
---------

- The failure after 24 of 48 words, whose setup is not known.
- No 2.0 layout exists yet, so ``make reset-xcheck-final`` ran only on 1.4's final netlists.
- The netlists run at zero delay, apart from the flops' 10 ps, without SDF. Glitches and races that real
  delays would cause are not simulated.
- The cut takes the reset off ``done`` only. The reset paths of ``in_ready`` and ``out_valid`` have no cut.
