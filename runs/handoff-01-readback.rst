Hand-off views and their read-back
==================================

``make handoff`` built ``build/handoff/tile`` and ``build/handoff/engine`` from the final databases and the last
whole sign-off runs, both SIGNOFF PASS. Every view and constraint file that those runs recorded still had the
checksum that they recorded. The run was on commit 240833e with the hand-off scripts and the Makefile section not
yet committed, which each manifest states. ``make handoff-readback`` then read the folders back in fresh sessions.
The two targets took 12 minutes together with two jobs, most of it in the twelve SDC sessions of the engine.

Each folder holds the GDS (the engine's with its tiles merged in and its memories as empty cells), the LEF, the
Liberty views at SS, TT and FF, the final netlist, the SPEF of each sign-off corner, six SDC files, the verdict
and figures of the sign-off run (``signoff.txt``) and ``MANIFEST.txt``. The kit has one set of extraction rules,
so the three SPEF files of a level have the same checksum. By hand, KLayout found the top cells ``dsl_tile`` and
``dsl_engine``, and the latter held 8 ``dsl_tile``, 12 ``fakeram_256x128`` and 6 ``fakeregfile_128x64``.

Stand-alone SDC
---------------

The constraints take their port budgets from the sign-off helper, which resolves each one to a
``-reference_pin`` on the register nearest the clock's mean arrival. ``write_sdc`` keeps that register's name.
A top that times the engine by its Liberty view cannot name a register inside it. Also, the register is chosen
again at every corner (``u_gather.u_address_generator.tile_on_half[0]`` for ``clk_core`` at SS,
``u_gather.u_link_feeder.element[1456]`` at FF). For these reasons ``scripts/write_sdc.tcl`` adds the register's
arrival at that corner into each input and output delay, and it writes one file for each mode and corner::

    # clk_core reaches u_gather.u_address_generator.tile_on_half[0]$_DFF_P_/CLK at 402.460 ps early and 459.668 ps late
    set_input_delay 641.902532 -clock [get_clocks {clk_fab}] -max -add_delay [get_ports {in_data[0]}]

Without this step, a Liberty read-back would count the budgets from the clock port. It would then be off by the
mean latency, which is 431 ps for ``clk_core`` and 131 ps for ``clk_fab`` at SS.

In the first version, output delays for setup took the early arrival, as a capture edge would. Read back alone,
every output then lost the reference register's spread between its early and late arrival. The timer takes the
late arrival for every ``-max`` delay and the early one for every ``-min`` delay, outputs included. We fixed the
script to do the same.

.. list-table:: Engine, func, read back alone against the original constraints (ps)
   :header-rows: 1

   * - Ports, check
     - Original
     - Early arrival for output setup
     - Late arrival for every -max delay
   * - out_* setup SS
     - 487.404
     - 466.455
     - 487.404
   * - done setup SS
     - 293.799
     - 236.591
     - 293.799
   * - done hold SS
     - 133.780
     - 76.571
     - 133.780

Each SDC is now read back in a fresh sta session with the handed-off netlist and SPEF, the tile's Liberty view
and the kit's libraries, and nothing else. Every command is counted by name, and the slacks are compared: the
worst setup and hold slacks, and each port group's.
All 12 files pass. The engine has 2 clocks, 560 input delays, 302 output delays and 6 exceptions, and the tile
has 1 clock, 232 input delays, 198 output delays and no exceptions. One early run failed on the tile at shift FF,
where ``res_*`` setup read 9381.039 ps as written and 9381.040 ps as read back. The timer keeps single-precision
times, so the tolerance is now 0.01 ps.

The target was also run against bad inputs, each in a build folder of its own. A sign-off folder without
``parasitics/FF.spef`` stopped it::

    FAIL hand-off: dsl_tile: missing or empty input .../bad-missing/signoff/tile/parasitics/FF.spef

A report whose verdict was changed to OPEN stopped it as well::

    hand-off: dsl_tile: the sign-off run in .../bad-open/signoff/tile gave SIGNOFF OPEN, not SIGNOFF PASS
    FAIL hand-off: dsl_tile is not handed off as signed off; HANDOFF_UNSIGNED=1 hands it off marked as such

With ``HANDOFF_UNSIGNED=1``, the hand-off of that copy went through. Its manifest then reads
``NOT SIGNED OFF: handed off with HANDOFF_UNSIGNED=1``, followed by the reason.

Read-back
---------

Each LEF was read with the kit's technology LEF. Every pin had shapes, and the signal pins matched those of the
Liberty view by name: 217 on the tile and 435 on the engine. A copy of the tile's LEF with one pin renamed failed
this check. The engine was then timed at SS and at FF in both modes, in two ways. The first was its Liberty view,
instantiated by a top of its own that passes every port straight through. The second was its netlist with the
tile's Liberty, the kit's memory views and the SPEF of that corner. Both ways used the stand-alone SDC. Sign-off's
figure for a group is the worst slack in its timing facts (``timing/MODE/CORNER/sta.tsv``) among the endpoints
whose worst path starts at one of the group's inputs or ends at one of its outputs. Groups go by name in both
directions, so ``in_*`` contains ``in_ready`` and ``out_*`` contains ``out_ready``.

.. list-table:: Engine port slacks in func (ps)
   :header-rows: 1

   * - Ports, check
     - Sign-off
     - Liberty
     - Netlist and SPEF
     - Liberty - sign-off
   * - in_* setup SS
     - 477.369
     - 473.563
     - 477.369
     - -3.806
   * - in_* hold FF
     - 14.064
     - 15.393
     - 14.064
     - +1.329
   * - out_* setup SS
     - 487.404
     - 481.909
     - 487.404
     - -5.495
   * - out_* hold FF
     - 25.819
     - 27.564
     - 25.819
     - +1.745
   * - done setup SS
     - 293.799
     - 288.554
     - 293.799
     - -5.245
   * - done hold FF
     - 72.283
     - 73.269
     - 72.283
     - +0.986
   * - scan_* setup SS
     - 74.562
     - 75.226
     - 74.562
     - +0.664
   * - scan_* hold FF
     - 14.613
     - 13.966
     - 14.613
     - -0.647
   * - resets setup SS
     - 797.425
     - 905.227
     - 797.425
     - +107.802

The netlist and SPEF read-back gives sign-off's figures to the last digit at every row. The resets have no hold
check. Shift mode gives the same differences, since only the periods and the scan budgets change there. The
table in ``build/handoff/readback/port_slacks.txt`` holds both modes.

Causes of the Liberty differences
---------------------------------

To split each difference into its causes, we took the causes out one at a time in flat runs of the netlist in
scratch sessions. The first run used no derates (V1). The second used no derates and the flow's own SPEF, which
the Liberty views were written from (V2). The third was the Liberty top without derates (L1).

.. list-table:: Engine, func: parts of the Liberty difference (ps)
   :header-rows: 1

   * - Ports, check
     - Liberty - sign-off
     - Parasitics of the views (V2 - V1)
     - Rest
   * - in_* setup SS
     - -3.806
     - -4.198
     - +0.392
   * - in_* hold FF
     - +1.329
     - +1.247
     - +0.082
   * - out_* setup SS
     - -5.495
     - -4.006
     - -1.489
   * - out_* hold FF
     - +1.745
     - +1.167
     - +0.578
   * - done setup SS
     - -5.245
     - -4.800
     - -0.445
   * - resets setup SS
     - +107.802
     - -2.994
     - +110.796

* Parasitics. The views were written on the flow's extraction (``build/engine/final.spef``), while sign-off
  extracts again with its own via resistances. Over the 58,614 nets, sign-off's file has a median of 13% less
  capacitance and 2% more resistance. This makes the views 4.0 to 4.8 ps slower than sign-off in setup and 1.1
  to 1.2 ps better in hold. The views are thus about 1.2 ps optimistic for hold at the engine's ports against
  sign-off's parasitics. This is not mended here: the views would have to be written from the sign-off run's SPEF.
* OCV. The views' setup and hold arcs carry the 5% derates. Their clock-to-output arcs are plain, and the top's
  own 5% derate on them stands in. At ``in_*`` setup, the flat derates cost 16.9 ps and the derate-free Liberty
  is 16.0 ps below the derate-free flat run. At ``done`` setup, the Liberty without derates matches the flat run
  within 0.2 ps, and the top's derate takes 30.1 ps off it, against 29.9 ps flat. After the parasitics, OCV leaves
  less than 0.8 ps on any port except ``out_*`` setup.
* ``out_*`` setup, the remaining 1.5 ps. Without derates, the view's arc from the ``clk_fab`` pin to
  ``out_valid`` is 2.6 ps longer than sta's flat path from the same pin with the same parasitics. At the top, the
  clock port's driving cell loads only the view's pin and delivers the edge 1.4 ps earlier (9.7 against 11.1 ps).
  That leaves 1.2 ps, and the top's 5% derate on the arc adds 0.3 ps. The view writer times that arc with its own
  delay calculation, and we did not trace the 2.6 ps further.
* Resets. ``set_max_delay -ignore_clock_latency`` takes the capture clock's latency out of the flat check. The
  Liberty view has folded that latency into its setup arc, where the top cannot take it out. The reset bound
  therefore reads 108 ps better from the Liberty view than from the netlist. Only the netlist figure counts for
  the resets.

``done`` hold, ``scan_*`` setup and ``scan_*`` hold differ by less than 1 ps.

Not checked
-----------

* TT was read back only by the SDC check. The tile's Liberty was read back only inside the engine netlist.
* The target does not read back the GDS. The KLayout check above was done by hand.
* Sign-off lists only the worst path of each endpoint. A port path that is not its endpoint's worst is therefore
  missing from sign-off's figure. The flat read-back, which times every port path, agreed at every row.
* In the Liberty top, the SDC's ``current_design dsl_engine`` line is ignored with warning STA-347.
* At the tile in shift mode, the timer leaves 3690 endpoints unconstrained. This is because of the kit's clock
  gate view, as in the flow. The check compares like with like there and does not judge them.
* 38 drivers have no parasitics. They are unconnected adder carry outputs (``CON``), and the read-back checks
  that none of them has a load.
