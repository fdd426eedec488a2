RTL and budgets for 833 ps
==========================

Release 1.4's RTL was built at 833 ps before anything was changed, with scan flops, clock gates, 5% OCV
and 27 ps of setup uncertainty in, through the whole flow at both levels. Each change below was made for
the path that the run before it reported, and the next run was judged on the same stages. The slacks
are the flow's own, on its extraction at SS; sign-off's figures are in the release record.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Tile, worst setup
     - Tile die
     - Engine, worst setup
   * - 833-a
     - 1.4's RTL and budgets at 833 ps
     - -49.4 ps, ``rst_n`` to ``u_gate_product`` ENA (-63.6 ps after the tree)
     - 76.41 um
     - +7.8 ps, ``twist_factor`` to ``product``
   * - 833-b
     - reset registered in the tile
     - -54.1 ps, ``site_start`` to ``u_gate_link`` ENA
     - 76.95 um
     - -5.0 ps on 14 ends, ``sum_data`` to ``product``
   * - 833-c
     - stall and site start budgets 300 ps
     - +25.1 ps
     - 77.22 um
     - not run (floorplan stopped on the pins)
   * - 833-f
     - operand selects by lane half, twist products in two parts, spinor budget 630 ps
     - +1.8 ps, ``spin_data`` to ``spin_data_q``
     - 75.60 um
     - +5.0 ps (routed), LEF equal to 1.4's
   * - 833-g
     - spinor budget 615 ps, 10 ps setup margin in repair at both levels
     - +11.7 ps
     - 75.60 um
     - +20.7 ps (routed), +11.1 ps after the ECO stage

Reset
-----

The tile's reset reached every clock gate enable straight from the port, through ``reset || ...`` in the
sequencer. The gates are clocked about 110 ps ahead of the mean register, and their enable needs 65 ps of
setup, so 578 ps of hub share left the port nothing::

    578.0  764.7 v input external delay
    ...
     3.3  828.6 ^ u_sequencer.u_gate_product.u_cell/ENA (ICGx1_ASAP7_75t_R)
   -65.8  779.2   library setup time
          -49.4   slack (VIOLATED)

The tile now registers ``rst_n`` in ``rst_n_q`` ahead of its fan-out. That costs one cycle of reset latency
at either edge inside the tile.

Stall and site start
--------------------

With the reset registered, ``site_start`` took its place at the gates (-54.1 ps at ``u_gate_link``, -46.4 ps
at the half-spinor gate). It has no input register by design, since the hub's copy of the schedule takes the
enabled edge at which it is high as the slot's first edge. Its budget and the stall's were derived again from
the hub's measured share instead (see Budgets).

Operand select
--------------

At 833 ps synthesis missed the multiply by 54.5 ps and grew the tile to 2,900.7 um2 (2,710.6 um2 in 1.4), which
put the routed tile at 77.22 um, over the 5,800 um2 die-area limit. The path started at ``cycle[1]``, which
selects the link operand of all three lanes::

    73.9   73.9 v  u_sequencer.cycle[1]$_DFFE_PP_/CLK -> QN (DFFHQNx2_ASAP7_75t_L)
    26.2  100.1 ^  INVx6 (fanout 4) ...  27.8 127.9 v INVx4 (fanout 15) ...  41.5 203.5 ^ OA21x2
    ...
   837.8          arrival at u_multiplier.lane[2].u_lane.imag_sum_q[33]
   -54.5          slack (violated)

Each lane half now selects by a copy of ``cycle[1]`` of its own (``operand_high``, six registers), loaded
with the same next state. Synthesis then gave 2,765.7 um2, the floorplan derived 75.60 um, and the multiply
ends were at +20 ps after routing. The result schedule is unchanged.

Twist products
--------------

The twist's 16 x 27 product was the engine's worst path once the tile was closed (-5.0 ps on 14 ends at route).
Each product is now held as two partial products, the factor's signed high byte and its unsigned low byte
times the partner, and the twist stage adds both to the scaled sum. No stage or latency was added, so the
factor, the selection and the sign keep their edges. The product stage and the twist stage were at +8.4 and
+10.2 ps after the change, and at +26.3 and +20.7 ps with the 10 ps repair margin.

Budgets
-------

The hub's share of every tile input was measured on release 1.4's layout at 833 ps by the flat timing's
split at the tile pin (``FLAT_SPLIT``), at SS in func mode, for every copy and every pin, by the hub registers
that launch the path. The hub's share counts from the copy's mean register clock arrival to the tile's first
cell input, the tile's share from there to the capture register's input.

.. list-table::
   :header-rows: 1

   * - Port and launch
     - Hub share, worst
     - Tile share, worst
     - Budget 1.4
     - Budget 2.0
   * - ``spin_data`` from the bank selects
     - 614.4 ps (``u_tile_6``)
     - 125.6 ps
     - 578 ps
     - 615 ps
   * - ``spin_data`` low beat, bank data register
     - 561.7 ps
     - 123.5 ps
     - 578 ps
     - 615 ps
   * - ``spin_data`` high beat, hold register
     - 563.3 ps
     - 125.6 ps
     - 578 ps
     - 615 ps
   * - ``spin_valid``, ``spin_beat``, ``spin_phase``
     - 314.5 ps
     - 113.1 ps
     - 578 ps
     - 615 ps
   * - ``link_*``
     - 360.0 ps
     - 113.5 ps
     - 578 ps
     - 578 ps
   * - ``cfg_dir``
     - 504.5 ps
     - 111.8 ps
     - 578 ps
     - 578 ps
   * - ``rst_n``
     - 132.5 ps
     - 142.9 ps
     - 578 ps
     - 578 ps
   * - ``stall``
     - 155.8 ps
     - 230.2 ps
     - 355 ps
     - 300 ps
   * - ``site_start``
     - 128.1 ps
     - 129.9 ps
     - 578 ps
     - 300 ps

The worst of these paths on 1.4's layout at 833 ps was +30.8 ps, a bank select into ``u_tile_6``, the far
column; the whole engine was at -26.5 ps there, in the twist and the sum. The spinor budget covers the worst
select path, and the gate inputs keep the hub's share with more than 140 ps in hand.

Not done or not checked
-----------------------

- No sum stage, no twist stage and no tile multiply stage was added, because after these changes no report
  called for one. The sum adder stayed at +10 to +23 ps in every run.
- The runs' slacks come from the flow's extraction; only the release record has sign-off's.
- Run 833-a is commit 02d3bf7's layout; runs 833-b to 833-f were made from the working tree between commits (after 28440c1 and a7bd324), and run 833-g is the layout of commit e710b12.
