ECO 1: twist selection per run
==============================

Release 1.2 adds the run header's ``negate_twist`` and ``hop_only`` fields to the engine as a functional ECO on
the final database of release 1.1 (commit 8c06460). The 1.1 sources, bench and flow are unchanged, and ``make``
still rebuilds the 1.1 databases from them. The RTL, model and bench changes are the patches in ``eco/``, which
``make eco1-source`` applies to a copy under ``build/eco1/src``. The figures below come from the ECO stage and
the sign-off run of level ``engine_eco1`` named in each table. The release run is recorded in
``runs/release-03.rst``.

Stage
-----

``make eco1`` runs these steps on the engine's final database as ``make`` rebuilds it:

1. Synthesis of the released RTL again, which must give the engine's netlist byte for byte and writes its
   operator choices, then synthesis of the patched RTL built like those choices (``tools/synth_eco.tcl``).
2. ``scripts/eco_diff.py`` hashes what each net of both netlists computes, from the registers, macros, ports and
   constants that end its cone, with sizes and buffers left out. A register, macro or port pin is changed when
   its hash differs and its cone reaches a new register. Synthesis had restructured 6,539 pins for timing alone,
   which keep their layout. The changed pins take the new netlist's cone down to nets that the old netlist
   already computes, found in the layout at their driver's pin.
3. ``flow/eco1/eco.tcl`` makes the edits by query on the final database: fill out, the rewired pins, the new
   registers as scan flops, the new gates, and the logic that drove only the rewired pins swept out. Each new
   cell starts at the mean of the cells it connects to and is legalized into the nearest gap while every start
   cell is locked. Each new flop joins the clock leaf of the nearest flop of its unit whose chain goes on to a
   flop of the same leaf, and goes between the two. The leaves of the multiplier's operand flops take none, and
   no leaf more than four. The touched nets lose their wires and are routed again.
4. ``flow/eco1/repair.tcl`` repairs hold on the ends under the 5 ps margin with the delay cells, and setup and
   limits only where they miss. A resized start cell keeps its new size only where it fits in its place, and
   new buffers go into gaps. The stage stops if any start cell has moved.
5. The engine's own finishing, views, GDS and picture on the result.

The multiplier's operand flops, which held the configured factor beside the multiplier, take the place of the
new per-run factor ``twist_factor`` (``--takes-place`` in the Makefile). The multiplier and its operand wires
therefore stay as they are, and no gate enters either operand (review finding E1). The configured factor gets
16 new flops under its old names.

Netlist change
--------------

================================  ==========  ====================================================================
Item                              Count       Detail
================================  ==========  ====================================================================
Cells added                       165         33 scan flops, 131 gates, 1 hold delay cell
Cells removed                     17          the hold logic of the configured factor's old flops and one
                                              repair buffer that drove only it
Cells renamed in place            16          ``u_ingress_feeder.cfg_twist[i]`` as ``u_twist.twist_factor[i]``
Cells resized                     0           (sign-off counts the 16 renamed flops as resized and moved, since
                                              their old names now sit on new flops)
Pins rewired                      17          the 16 factor flops' D pins and ``u_twist.product_negative``'s
Nets routed again                 245         241 in the edit, 4 in the repair; sign-off counts 409 nets whose
                                              wires differ from the start
================================  ==========  ====================================================================

The ``[frozen]`` check of ``signoff/engine_eco1.toml`` keeps ports, pins, pin order, outline and placement
against ``build/engine/final.def``, with the renamed flops and the 17 removed cells as its listed exceptions.

Timing
------

The paths below are sign-off's, in the func mode. The 1.1 column is the release 1.1 run, and the 1.2 column a
run of ``engine_eco1`` on the same layout as the release run.

=====================  ================================================================  =========  =========
Corner and check       Worst path                                                        1.1        1.2
=====================  ================================================================  =========  =========
SS setup               factor flop 3 to ``u_twist.product[3][27]`` (1.2: ``[3][33]``)    +33.9 ps   +35.3 ps
SS hold                ``u_ingress_feeder.load_data[30]`` to ``u_twist.delayed_sum``     +20.9 ps   +22.2 ps
SS hold, new logic     ``u_reset_ctrl.core_delay[3]`` to ``u_twist.select_valid[0]``                +19.1 ps
FF setup               ``scan_in[15]`` to ``u_tile_7``                                   +195.7 ps  +195.6 ps
FF hold                ``u_sum.sum_data[82]`` to a crossbar data register                +6.1 ps    +5.8 ps
FF hold, 1.1 worst     ``u_ingress_feeder.load_data[30]`` to ``u_twist.delayed_sum``     +5.6 ps    +6.3 ps
=====================  ================================================================  =========  =========

The flat timing across the hierarchy on the ECO layout gives setup +35.2 ps at SS and hold +5.8 ps at FF (1.1:
+33.8 and +5.6).

Three runs of the edit went wrong before these figures, and each changed the stage:

- The first synthesis of the patched RTL decoded the run length from the configured extents in the same cycle
  as the compare with ``run_beat`` and the queue's next head. Placed beside the ingress feeder and the twist
  unit, that path missed setup by 310 ps. The RTL now keeps the run length in two flops that follow the
  configuration one cycle late, and the factor for the next edge no longer waits for a run pushed in the same
  cycle. The path then met with +25.8 ps in the flow's timing.
- New flops on the leaf of the operand flops delayed that leaf's clock by 8.7 ps and took 13 ps from the
  multiplier paths. The operand flops' leaves now take no new flop.
- A new flop inserted before a crossbar register made a scan hop between leaves, which sign-off found 10 ps
  short of hold at FF. A new flop now goes only between two flops of its own leaf. The same run named the new
  flops without the database's escaped brackets, so sign-off's parasitics did not find their pins; the names
  are now escaped as the others are.

Run time
--------

A full rebuild of the engine from its RTL takes about 110 s of stages (synthesis 24 s, layout 67 s, views,
GDS and picture 21 s). The ECO takes about 85 s: the two syntheses 42 s, the logic difference 3 s, the edit
16 s, the repair 14 s and the finishing 10 s, on 8 threads. The layout tool is fast enough on this design that
the ECO saves little time. What it gives is the frozen placement, pins and views.

What failed or went unchecked
-----------------------------

- The logic difference trusts the declared place-taking of the factor flops for the multiplier's cone. The
  equivalence and RTL checks of sign-off, which pass, confirm it.
- Sign-off's RTL check proves the twist products only on random runs, as for 1.1.
- The logic difference is structural. Logic that synthesis restructured without a change of function keeps its
  old cells, and a changed function in a cone that reaches no new register would be missed by the difference;
  the equivalence check of sign-off would then fail.
- Chain 16 grew by 28 flops to 3,031, so the full scan load is 27 cycles longer, and chain 17 grew by five to
  3,009 and now inverts.
- The new flops load their neighbours' clock leaves. The skew over the hub's registers rose from 18.3 to 28.2 ps
  at SS and from 12.9 to 17.9 ps at FF, and the worst clock slew at TT from 24.8 to 47.7 ps at a new flop,
  against a limit of 60 ps. Sign-off's clock checks pass, but the margin is smaller.
