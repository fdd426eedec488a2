Shift-mode read-back and the kit's clock gates
=============================================

On release 1.3, ``make handoff-readback`` failed in shift mode. The engine's netlist and stand-alone SDC,
read back in a fresh sta session, differed from sign-off on five port figures (``runs/release-04.rst``)::

    shift  in_*    hold FF   8.575     8.197     28.311    -0.378   19.736
    shift  scan_*  hold FF   11.039    10.295    12.841    -0.744   1.802

Cause
-----

Every ICG cell of the kit's sequential libraries (ICGx4_ASAP7_75t_R and _L among them) has three timing groups
on GCLK related to CLK:

- a ``combinational_fall`` arc with ``when : "(ENA) + (!ENA * SE)"``, falling edge only;
- a ``combinational_fall`` arc with ``when : "(!ENA * !SE)"``, falling edge only;
- an arc without ``when``, the default, with both ``cell_rise`` and ``cell_fall``.

The rising edge is therefore only in the default arc. In a probe session on the 1.3 netlist and the shift SDC at
FF, the timer marked the default edge from ``u_ingress_fifo.g_stage[0].u_gate.u_cell/CLK`` to ``GCLK`` as
disabled by a constant and named ``SE`` as the pin. The ``(ENA) + (!ENA * SE)`` edge stayed enabled and the
``(!ENA * !SE)`` edge was disabled. This OpenSTA (sta 3.1.0, and the timer in OpenROAD 26Q2) disables a default
arc whenever the constants make another arc's condition between the same pins true, even when that arc carries
only one edge. With SE at 1 the condition is true, and no rising edge leaves the gate. The session variables
offer no way around it, since ``sta_cond_default_arcs_enabled`` only switches all default arcs on or off.

Sign-off's timing sessions read copies of the sequential libraries, one for each Vt and corner, that it keeps
under ``liberty/`` in its run folder. In each copy the ``when`` line of that first falling arc is blank, in all
ten ICG cells. The timer
then finds no true condition, keeps the default arc, and times the gates' registers. The project's flat timing
already read such a copy. The hand-off sessions read the kit's files as they are. The layout tool's timer, which
runs the integration figures, keeps the default arc on the kit's own files: the same probe in it found that edge
enabled with SE at 1.

The fault reached further than the release record said. In the 1.3 layout, scan insertion put the test pin of
all 40 hub gates on ``scan_en``, not only the stage's 16. Behind the other 24 are the 12 SRAM clocks and both
clocks of the 6 register files. In the tile, the same happens to its 11 gates. The tile's shift-mode SDCs were
thus written from other reference registers than sign-off's, and their worst slacks differed too. The tile's
read-back compares only what was written with what was read, so it did not show this.

Fix
---

- The session that writes the hand-off SDC reads the sequential libraries through a run-time copy with that
  condition dropped (``open_gate_library`` in ``scripts/handoff_timing.tcl``). The budgets then count from
  sign-off's reference registers.
- That session then sets every clock gate input that the mode holds at 1 to don't care, so ``write_sdc`` carries a
  ``set_logic_dc`` line for each, and a comment at the top of the file gives the reason. A session on the kit's
  own libraries then keeps the default arc. The ENA checks have the same tables with and without their
  condition.
- The read-back, which uses the kit's own libraries, stops when any clock gate's rising edge is disabled by a
  constant. ``make handoff-gate-cut`` reads a copy of the engine's shift SDC at FF without the ``set_logic_dc``
  lines, and the check must stop it::

      FAIL hand-off: 40 clock gates pass no rising edge in shift mode, first
      u_egress_fifo.g_lane[0].u_regfile.u_read_gate/GCLK (held by u_egress_fifo.g_lane[0].u_regfile.u_read_gate/SE)

The gates are found by the timer's ``is_clock_gate`` property and their held pins by their propagated value, so
no cell or instance name is involved.

Result
------

``make handoff handoff-readback`` on the 1.3 build, after a825d06, passed in 21 min 25 s. The twelve SDC sessions
ran again because their scripts had changed. All twelve read back with the same constraints and slacks, and the
cut failed as it must. The engine's shift SDCs hold 40 ``set_logic_dc`` lines, and the tile's hold 11. Func mode
holds none and is unchanged.

=============================================  ==================  ==============================  ==============
Figure (shift mode, ps)                        Sign-off            Read-back before                After
=============================================  ==================  ==============================  ==============
engine ``in_*`` setup SS                       9143.347            9139.999                        9143.348
engine ``in_*`` hold FF                        8.575               28.311                          8.575
engine ``out_*`` setup SS                      9021.781            9018.433                        9021.780
engine ``out_*`` hold FF                       19.282              20.163                          19.282
engine ``scan_*`` hold FF                      11.039              12.841                          11.039
engine ``clk_fab`` reference at FF             ``u_fab_sync_rst``  ``u_egress_fifo.head``          as sign-off
engine ``clk_fab`` reference at SS             ``u_fab_sync_rst``  ``fetch_pointer[4]``            as sign-off
tile worst setup SS                            6821.748            6849.797                        6821.749
tile worst hold FF                             3.259               5.920                           3.259
=============================================  ==================  ==============================  ==============

The engine's reference register for ``clk_fab`` is now ``u_reset_ctrl.u_fab_sync_rst_core.stage1`` at every
corner, and the tile's for ``clk_core`` is sign-off's at every corner. Every other row of the engine's port
table differs from sign-off by at most 0.001 ps, the step of the timer's single-precision times. The Liberty
column of the table moved with the new budgets and now shows the same differences in both modes, whose causes
are given in ``runs/handoff-01-readback.rst``.

Not checked
-----------

- The tile's port groups are not set beside sign-off's. Only the tile's worst slacks were compared, by hand.
- ``set_logic_dc`` on pins was read by sta and OpenROAD only. Another timer may take it on ports alone.
- Each session warns once for each held pin (STA-1521), 40 times at the engine.
- The hand-off of release 1.4's ECO level was not run. It uses the same gates and scripts.
