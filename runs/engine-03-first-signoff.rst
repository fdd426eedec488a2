First whole sign-off run of the engine
======================================

The engine at commit 95750e2 (RTL f98fb90), routed by the flow on the signed-off tile, went through its first
whole sign-off run. 27 checks passed, among them design, bench, coverage, mutants, size, structure, crossings,
equiv, rtl, placement, macros, grid, routing (0 router violations), power, DRC, LVS, and slack, clocks,
electrical, sdc, constrained and exceptions in both modes at SS, TT and FF.

::

    FAIL  gatesim      0 of 24 items passed
    FAIL  ir           0 of 2 items passed
            fail drop/VDD: 1.7619 % (at most 1.5), 12.3 mV at u_ingress_fifo.g_lane[1].u_regfile.u_macro
            fail drop/VSS: 2.2513 % (at most 1.5), 15.8 mV at u_ingress_fifo.g_lane[3].u_regfile.u_macro
    FAIL  levels       0 of 1 items passed
    ERROR record       0 of 1 items passed
    figures: setup_slack_ns=0.0419 hold_slack_ns=0.007106 power_mw=221.33 clock_skew_ns=0.0311
             port_skew_ns=0.0166 clock_slew_ps=24.6 clock_latency_ns=0.381 site_cycles_times_multipliers=36.858

* gatesim: the tile assertions fired before the reset reached the tiles; see the record on the moved
  assertion.
* ir: the drop gathers at the register files and feeders at the hub's south end, next to the die edge, where the
  bump array is thinnest. The grid there is the next fix.
* levels: the tile's passing run was older than the RTL change of the assertion fix, so the tile is run again on
  the same RTL.
* record: the first recorded run of the engine will be the next whole run.
