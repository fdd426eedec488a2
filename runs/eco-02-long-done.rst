ECO 2: two-cycle done pulse
===========================

Release 1.4 adds configuration bit 69, ``long_done``, which holds ``done`` for a second ``clk_core`` cycle, as a
metal-only ECO on the final database of release 1.3 (commit 5b5e7c6). The tile, ``rtl/``, ``tb/`` and ``models/``
are those of 1.3, and ``make`` still rebuilds the 1.3 layouts from them. The RTL, model and bench changes are the
patches in ``eco/``, which ``make eco2-source`` applies to a copy under ``build/eco2/src``. The level is
``engine_eco2``. The stage figures below come from ``make eco2 THREADS=8`` and the sign-off figures from the whole
``--record`` run of ``engine_eco2`` on commit 04e9aa5. The release run on commit 0ffaee3 rebuilt the same
layouts (``runs/release-05.rst``).

Stage
-----

``make eco2`` runs three steps on the engine's final database as ``make`` rebuilds it, then the engine's own
finishing, views and GDS:

1. ``flow/eco2/edit.tcl`` finds every object from the RTL's register names. The done register's next state is a
   NOR2 of its clear and the run-done register's QN. Header bit 68's AO32 gives the hold and load enables, and
   its slot multiplexer gives the two slot selects. ``cfg_plain_map``'s AO32 gives the configuration's hold
   enable, its complement and the cleared load term. Each step checks the cell kinds and pins that it expects and
   stops otherwise. Clusters are taken by distance to the register they copy, and each used flop is checked to
   trace back to the ``clk_core`` port. The delay register's cluster must hold a spare flop already on the
   run-done register's leaf net. The stage connects the spares, which keep their names and scan connections.
   It writes ``spares_used.json``.
2. ``flow/eco2/route.tcl`` reads the edited DEF into a scratch session. Every net outside the change becomes a
   special net with its wiring as special wires. A net that lost a pin (a tie net, or the run-done QN, which left
   the done gate) has no wiring on V5 and above, and is routed again whole. A net that only gained pins keeps its
   wiring on a held copy, less the segment on M2 to M5 nearest its new pins that lies at least 1 um from any of
   its wiring on the held layers and spans at least 0.3 um. That segment becomes a pin of the net, and the
   router joins the new pins to it on M2 to M5.
3. ``scripts/def_splice.py`` adds the scratch wiring of those nets to the edited DEF, dropping the pieces that
   lie on a tap segment, which the old wiring holds already. ``flow/eco2/import.tcl`` then requires zero
   faults from the router's wiring check (opens, dead ends, overlaps) and its rule check over the whole die,
   and reports the ECO's ends at both corners.

The edit takes 1 s, the scratch routing 9 s and the splice with its checks 13 s. With finishing, views and GDS the
stage takes 41 s at 8 threads. Two runs from the same database gave byte-identical edited, scratch and spliced
DEFs and the same list of spares.

Spare map
---------

.. list-table::
   :header-rows: 1

   * - Cluster
     - Cells used
     - Function
   * - c09, 21 um from ``header[68]``
     - ``spare_c09_flop_0`` (leaf 48), ``ao22``, ``nor``, ``ao21``
     - header bit 69: the AO22 selects the head slot's bit 69, and the NOR2 and AO21 form the hold multiplexer
       with the header's own enables
   * - c12, 19 um from ``slot_data[1][69]``
     - ``buf``, ``invx2``
     - drive the two slots' bit 69 up to c09, 128 um away
   * - c01, 17 um from ``cfg_plain_map``
     - ``spare_c01_flop_0`` (leaf 64), ``ao21`` (B tied, an AND), ``ao22``, ``inv``, ``invx2``, ``buf``
     - ``cfg_long_done``, with the buffer driving its QN to c14
   * - c14, 23 um from the run-done register
     - ``spare_c14_flop_1`` (leaf 426, the run-done register's), ``nor``, ``oa21``
     - the delayed run-done register, and the OA21 that now drives the done register's NOR2 in place of the
       run-done QN

Fifteen cells of four clusters are used, and 39 clusters stay complete. The ECO connects 12 new nets, routes 6
nets again whole (the four clusters' tie nets, the run-done QN and the output of slot 0's bit-69 inverter, which
had no segment long enough to tap) and adds branches to 12 nets at these taps:

::

    _001488_ tap M3 119.592 4.194 119.610 5.796, 18.3 um from the new pins
    _026617_ tap M2 121.464 102.780 122.454 102.798, 40.9 um from the new pins
    _045558_ tap M3 127.404 68.067 127.422 70.917, 24.4 um from the new pins
    net2723 tap M3 121.968 95.184 121.986 95.670, 47.2 um from the new pins
    net3628 tap M3 121.788 95.688 121.806 97.092, 45.7 um from the new pins
    net5737 tap M4 119.517 165.840 119.973 165.864, 18.6 um from the new pins
    net8078 tap M3 121.860 156.672 121.878 157.536, 7.6 um from the new pins
    net8216 tap M3 121.680 156.672 121.698 157.572, 8.0 um from the new pins
    net8293 tap M2 121.356 124.074 121.770 124.092, 19.3 um from the new pins
    spare_c14_flop_1__scan_out tap M2 127.242 44.496 128.250 44.514, 1.6 um from the new pins
    spare_c01_flop_0__scan_out tap M3 129.780 156.816 129.798 157.266, 1.1 um from the new pins
    spare_c09_flop_0__scan_out tap M3 133.380 130.896 133.398 131.652, 12.7 um from the new pins

The new wiring is 778 um (M2 14, M3 27, M4 192, M5 543) with 590 vias. The scratch session ends with 83 router
markers, all at the tap segments or between a tapped net and its own held copy, which are one net once spliced.
The router's rule check and wiring check on the spliced layout find none.

Trial edit and attempts
-----------------------

- A first layout with three clusters was checked by ``signoff run --only logic`` before the stage was kept:
  equivalence with the patched RTL's synthesis passed (6 of 6), the RTL check passed, and ``[frozen]`` passed
  16 of 16. The spares kept their names, so no register was renamed.
- Taps on an old pin of the net failed: the router found no access point on ``_078365_/A2``, which the net's own
  held via and its neighbours shut in (DRT-0073). Keeping the old wiring as special wires of the net itself left
  330 markers after 12 rounds. Segments shorter than 0.3 um gave no access point either.
- The first splice kept the router's wires along each tap, and the wiring check found 17 overlaps of a net with
  its own wiring. The splice now drops those pieces.
- The first whole sign-off run of ``engine_eco2`` failed only ``electrical``: ten pins over the 320 ps slew limit
  at SS, the worst ``spare_c09_ao22/A2`` at 401 ps and ``spare_c14_oa21/A1`` at 389 ps. The output slots' own
  INVx1 and the c01 flop's QN drove 110 to 140 um of new wire. Cluster c12's buffer and inverter now drive the
  slots' bit 69, and c01's buffer drives the QN. ``electrical`` then passed 13 of 13, with setup +29.9 ps and
  hold +4.6 ps.

Figures
-------

The 1.3 column is the engine's release run (``runs/release-04.rst``), the 1.4 column the ``--record`` run of
``engine_eco2``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Engine 1.3
     - ``engine_eco2`` 1.4
   * - Setup, func, SS
     - +29.7 ps
     - +29.9 ps (same adder path)
   * - Hold, func and shift, FF
     - +4.5 ps
     - +4.6 ps (same scan hop)
   * - Hold, func and shift, SS
     - +7.4 ps
     - +8.0 ps
   * - Setup, func, FF
     - +184.9 ps
     - +185.1 ps
   * - Worst slew at SS
     -
     - 231 ps at ``spare_c09_ao22/A2`` (limit 320)
   * - Power on the workload, TT
     - 174.11 mW
     - 174.11 mW
   * - Cell area
     - 8,249.76 um2
     - 8,249.76 um2
   * - Wire length
     - 763,668 um
     - 764,400 um
   * - Static IR drop
     - 0.86%
     - 0.86%
   * - Timed ends
     - 45,364
     - 45,370
   * - Site cycles, alternating selections
     - 12.28, 0.17 a run
     - 12.28, 0.17 a run
   * - Cells added, removed, resized, moved
     -
     - 0, 0, 0, 0
   * - Nets whose wiring differs (sign-off's count)
     -
     - 30
   * - Wiring on V5 and above
     -
     - unchanged
   * - Complete spare clusters, worst reach
     - 43, 28.6 um
     - 39, 39.4 um (reported, not judged)

The flat timing across the hierarchy gives +29.5 ps setup at SS and +4.5 ps hold at FF (1.3: +29.3 and +4.4). On
sign-off's parasitics the ECO's own ends have this slack (``make own-checks-eco2``, flat timing):

::

    func   SS  spare_c09_flop_0/D     setup slack    372.9  hold slack    126.1 ps
    func   SS  spare_c01_flop_0/D     setup slack    390.5  hold slack     80.2 ps
    func   SS  spare_c14_flop_1/D     setup slack    551.3  hold slack     80.6 ps
    func   SS  done$_DFF_P_/D         setup slack    530.1  hold slack     46.1 ps
    func   FF  spare_c09_flop_0/D     setup slack    608.2  hold slack     55.7 ps
    func   FF  spare_c01_flop_0/D     setup slack    604.6  hold slack     35.5 ps
    func   FF  spare_c14_flop_1/D     setup slack    699.1  hold slack     34.9 ps
    func   FF  done$_DFF_P_/D         setup slack    669.4  hold slack     19.1 ps

The hop from the run-done register into the delay register, on one leaf, keeps 34.9 ps of hold at FF, so the
spare buffer of c14 stays free. The ECO's paths are nowhere near the engine's worst, which are 1.3's paths.

Failed or unchecked
-------------------

- The four-state reset check runs on the ECO's RTL only. On the synthesized netlist it stops after 24 of 48
  words, and the 1.3 netlist fails the same way with the 1.3 check, so the cause is not the ECO; it is not found.
- The ECO's mutant draw leaves two survivors in code that 1.3 already had: a load whose row count is 0, which the
  specification does not define, and a run accepted during reset, which the core reset clears four cycles later.
- The reach from a logic cell to a complete cluster is 39.4 um on the ECO layout, reported and not judged; the
  30 um bar belongs to the base layout.
- The utilization band is the tile's, and the tile is unchanged; the engine has no such band.
- No picture of the new wiring was made: at the hub's scale the new branches fall below a pixel.
