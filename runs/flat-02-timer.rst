Flat timing on the final layouts, and the choice of timer
==========================================================

The flat timing of the first record ran in OpenROAD on an older engine layout and took about 25 minutes. We ran
the same script, ``scripts/flat_timing.tcl``, on the final layouts (the engine whole run on ef05b00 and the tile
run on 3840c50, the same databases as the sign-off runs of the closure) in both OpenROAD and the layout tool's
timer, with one session a mode and corner. The two disagreed by up to 38 ps on paths that cross a tile's edge.

============================  ================  =================
func, engine                  OpenROAD          layout tool
============================  ================  =================
setup SS                      +30.8 ps          +30.4 ps
hold FF                       +0.8 ps           +6.8 ps
hold SS                       +14.3 ps          +24.5 ps
``u_tile_7`` outputs hold FF  +0.8 ps           +38.5 ps
``u_tile_3`` inputs hold FF   +6.4 ps           +24.6 ps
run time, four sessions       23.6 min          31 s
============================  ================  =================

Cause
-----

``report_parasitic_annotation`` after the parasitics were read gave::

    OpenROAD:     Found 974 unannotated drivers.  Found 943 partially unannotated drivers.
    layout tool:  Found 182 unannotated drivers.  Found 0 partially unannotated drivers.

In OpenROAD, 936 of the unannotated drivers are the tiles' output buffers, whose nets run into the hub, and the
943 partly annotated ones are hub drivers of tile inputs. OpenROAD reads the engine's SPEF and, with ``-path``,
each tile's, but does not join the two halves of a net that crosses a tile's edge. Those nets are then timed
with little or no wire, which makes a tile output look 20 to 40 ps faster. On the path from
``u_tile_7/u_reconstruct.res_data[32]`` to ``u_sum.capture_part[7][1][8]`` the output buffer's net has 12.3 fF
in the layout tool and no wire delay in OpenROAD, and the tile's clock at the launch register arrives 19 ps later
in the layout tool, because the clock net into the tile is joined too. The 182 drivers that the layout tool leaves
unannotated are carry outputs of full adders (``CON``) that drive no load.

The layout tool's reading is the complete one, so ``make signoff`` now runs the flat timing through it (the
tool layer's ``timing_session``). OpenROAD remains the tool of the pictures and the other own checks.

Result
------

On the final layouts, in the layout tool::

    func   SS  dsl_engine   setup slack   30.4  hold slack  24.5 ps
    func   FF  dsl_engine   setup slack  176.7  hold slack   6.8 ps
    shift  SS  dsl_engine   setup slack  739.9  hold slack  24.5 ps
    shift  FF  dsl_engine   setup slack  811.3  hold slack   6.8 ps
    PASS flat timing: engine, modes func shift at corners SS FF

The worst flat setup path is inside ``u_tile_7``, from the sequencer's cycle counter through the multiplier's
carry-save adders (442 ps of 775 ps in full adders), 11 ps below the engine's own figure (+39.8 ps), which times
the tiles by their views. The worst flat hold path is in the hub (``u_crossbar.hold_register`` to the gather
control, +6.8 ps), equal to the engine's own figure. The tightest tile edge is ``u_tile_0`` inputs at FF (+18.4
ps hold).
