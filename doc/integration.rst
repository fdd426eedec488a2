Integration notes
=================

The engine (``dsl_engine``) is one hardened block of the node chip, which holds 32 copies of it. It is an L
in a 381.456 x 360.72 um box, with eight copies of the hardened hopping tile (``dsl_tile``, 74.79 x 74.79 um)
and 18 SRAM and register-file macros inside. It runs on two asynchronous clocks, ``clk_core`` at 0.889 ns and
``clk_fab`` at 1.333 ns, and is signed off at SS 0.63 V 100 C with 5% OCV, with hold also at FF. These notes
are for the owner of the chip's top level.

These notes describe release 1.2, in which the engine gains a twist selection per run through an ECO on the
release 1.1 layout and the tile is unchanged. The engine's figures below come from the ECO layout and its
sign-off run, and the tile's from the layouts of the release 1.1 run, which the README and the run records name.
``make integration-figures`` measures all of them again from the current build and writes them to
``build/integration/figures.txt``, in the order of these sections. On the build of the release 1.2 run it gave
every figure below.

Hand-off views
--------------

``make handoff`` builds one folder a level, ``build/handoff/engine`` and ``build/handoff/tile``, from the final
databases and the sign-off runs that ``make signoff`` left. It stops when a level's run did not give SIGNOFF
PASS, or when its views or constraints changed after that run. ``HANDOFF_UNSIGNED=1`` hands the level off all
the same and marks its manifest. In release 1.2 the engine is taken from the ECO database and its sign-off run
(level ``engine_eco1``), which ``HANDOFF_ENGINE_BUILD`` and ``HANDOFF_ENGINE_RUN`` select, and the tile's views
are those of release 1.1. The engine's LEF is the same as in release 1.1, so a chip floorplan made for 1.1 takes
1.2 unchanged.

.. list-table::
   :header-rows: 1

   * - File (the tile's are named ``dsl_tile*``)
     - Contents
   * - ``dsl_engine.gds``
     - layout with the tiles merged in, where the SRAMs and register files are empty cells, since the
       kit's memories are abstract macros without layout
   * - ``dsl_engine.lef``
     - abstract with signal pins, M9 supply pins and obstructions
   * - ``dsl_engine_ss.lib``, ``_tt.lib``, ``_ff.lib``
     - timing views, one corner each
   * - ``dsl_engine.v``
     - final netlist, with the tiles and memories as cells
   * - ``dsl_engine_ss.spef``, ``_tt.spef``, ``_ff.spef``
     - parasitics of the sign-off run
   * - ``dsl_engine_func_ss.sdc`` and the other mode and corner pairs
     - stand-alone constraints with every port budget as a number
   * - ``signoff.txt``
     - verdict and figures of the sign-off run
   * - ``MANIFEST.txt``
     - size and SHA-256 of each file, the commit and whether the tree was clean

Each Liberty view is written in a session with one corner loaded and from constraints without driving
cells, so that a fast view does not carry the slow corner's clock-to-output and the clock port's driver is not
counted into every arc. The kit's extraction rules have a single corner, so the three SPEF files hold the
same parasitics. The stand-alone SDC comes per corner as well as per mode, because each budget counts from a
register that is chosen at each corner (see Port budgets).

The engine's GDS of release 1.2 leaves out the placement blockages. The 1.1 GDS carried them on layer 31/0,
which is outside the kit's layer map, and they reached 3 um past the die at the north edge, so that its
bounding box was 381.456 x 363.72 um. The 1.2 GDS has no shape on 31/0 and the die's own box.
``make handoff-readback`` reads the GDS of both levels back against their DEF and LEF (top cell, outline, pin
labels, instances by master and the contents of each cell).

Pins
----

All signal pins are on the south, west and north edges of the L. No pin lies on the east edge or on either
edge of the notch. The south and north pins are on M5 and the west pins on M4.

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
     - Count
     - x or y (um)
   * - south
     - ``scan_en``, ``clk_core``, ``rst_core_n``
     - 3
     - x 88.24 to 89.96
   * - south
     - ``in_data[255:0]``
     - 256
     - x 99.56 to 150.16
   * - south
     - ``clk_fab``, ``rst_fab_n``, ``in_valid``, ``in_ready``, ``in_first``
     - 5
     - x 131.24 to 133.55
   * - south
     - ``out_valid``, ``out_ready``, ``out_data[127:0]``
     - 130
     - x 180.01 to 192.40
   * - south
     - ``scan_in`` and ``scan_out`` of chains 0, 1, 8 to 16 and 19
     - 24
     - x 77.96 to 219.28
   * - west
     - ``done``
     - 1
     - y 77.96
   * - west
     - ``scan_in`` and ``scan_out`` of chains 2 to 5
     - 8
     - y 162.25 to 169.55
   * - north
     - ``scan_in`` and ``scan_out`` of chains 6, 7, 17 and 18
     - 8
     - x 77.96 to 219.28

That makes 418 pins on the south edge, 9 on the west edge and 8 on the north edge. The supplies are pins on
M9: 52 VDD and 53 VSS straps, 2 um wide, which run over the whole L outside the notch.

The tile has its 217 signal pins on its east edge, on M4 at a pitch of 0.24 um, and its supply pins are its
M6 straps. The four tiles in the southeast quarter are mirrored about the vertical axis and face west.

Port budgets
------------

Every budget counts from the clock at the hub register whose arrival is nearest the mean of the hub's
registers, as sign-off sets it. That register sees ``clk_fab`` 258.4 ps (SS) and 153.2 ps (FF) after the
clock edge, and ``clk_core`` 397.3 ps and 241.4 ps, counted as in Clocks. An input budget of 500 ps therefore
means that the data must reach the pin 500 ps after the clock edge reaches the engine's registers, and an
output budget of 500 ps leaves 500 ps of the period to the logic outside. With the chip's tree balanced to these latencies (see
Clocks), the router's registers count from the same edge.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Functional mode
     - Shift mode
   * - ``in_valid``, ``in_first``, ``in_data``, ``out_ready``
     - ``clk_fab``
     - input 500 ps
     - input 500 ps
   * - ``in_ready``, ``out_valid``, ``out_data``
     - ``clk_fab``
     - output 500 ps
     - output 500 ps
   * - ``done``
     - ``clk_core``
     - output 400 ps
     - output 400 ps
   * - ``scan_in[18:0]``, ``scan_out[18:0]``
     - ``clk_core``
     - input and output 500 ps
     - input and output 3000 ps
   * - ``scan_in[19]``, ``scan_out[19]``
     - ``clk_fab``
     - input and output 500 ps
     - input and output 3000 ps
   * - ``rst_core_n``, ``rst_fab_n``
     - none
     - 889 ps from the pin to the synchronizers, no hold check
     - the same
   * - ``scan_en``
     - none
     - held at 0
     - held at 1

The minimum delays are 0 on every port. Inputs are driven by a BUFx4_ASAP7_75t_R and outputs load 4 fF.
Shift mode runs both clocks at 10 ns. The sign-off configuration holds the same numbers as its port limits.

Inside the engine each tile's data inputs have 578 ps (65% of the period), ``stall`` 355 ps and the result
outputs 533 ps, counted from a tile register at 174.8 ps (SS) and 101.8 ps (FF). These matter only to an
analysis that times the tiles by their own views.

Release 1.2 leaves the port timing of the ingress and egress ports as it was. We compared every timing arc of
every pin in the engine's Liberty views of releases 1.1 and 1.2, at each corner. The arcs of ``in_*``,
``out_*`` and ``clk_fab`` are the same to the last digit, and so is every pin capacitance. The arcs that moved
are listed below, as the largest change at each corner.

.. list-table::
   :header-rows: 1

   * - Arcs
     - SS (ps)
     - TT (ps)
     - FF (ps)
   * - ``clk_core`` max_clock_tree_path (see Clocks)
     - +5.84
     - +4.41
     - +2.59
   * - ``clk_core`` minimum_period
     - -2.61
     - -0.73
     - +1.12
   * - ``clk_core`` min_pulse_width
     - +0.27
     - +0.25
     - +0.24
   * - ``done`` clock to output
     - +0.21
     - +0.15
     - +0.12
   * - ``rst_core_n`` setup
     - -0.19
     - -0.14
     - -0.10
   * - ``scan_in``, ``scan_out``, ``rst_fab_n``
     - +0.06
     - +0.04
     - +0.04

The sign-off runs agree. The budget register's ``clk_core`` arrival moves by 0.2 ps at SS and 0.1 ps at FF,
the skew of the ``clk_core`` port registers by 0.2 ps, and the worst setup slack from an input or to an output
by at most 0.26 ps. The ``clk_fab`` port items are unchanged.

Clocks
------

``clk_core`` and ``clk_fab`` are asynchronous. They meet only in the six two-clock FIFOs and the reset
synchronizers, and every such path is held to one core period by ``set_max_delay``. ``clk_core`` reaches the
hub registers, the memories' clock gates and each tile's ``clk`` pin, and through the tiles' own trees their
registers. ``clk_fab`` reaches only the fabric side of the FIFOs and the fabric chain. Its tree starts with eight
buffers in series at the root, ahead of the register tree.

The latencies below were measured in a flat analysis with every tile's netlist and parasitics in place, in
functional mode. Each is the clock arrival at a register's clock pin, midway between early and late with the
sign-off derates, from the clock edge at the input of the SDC's driving cell. The driving cell and the port
wire take 4.7 ps of it on ``clk_core`` and 20.7 ps on ``clk_fab`` at SS, and 10.7 ps at the tile alone.

.. list-table::
   :header-rows: 1

   * - Clock
     - Corner
     - Registers
     - Min (ps)
     - Mean (ps)
     - Max (ps)
     - Skew (ps)
   * - ``clk_core``
     - SS
     - 9,044 hub
     - 387.1
     - 397.4
     - 415.2
     - 28.1
   * - ``clk_core``
     - SS
     - 26,568 in the tiles
     - 384.1
     - 396.0
     - 407.5
     - 23.4
   * - ``clk_core``
     - SS
     - all 35,612
     - 384.1
     - 396.4
     - 415.2
     - 31.1
   * - ``clk_core``
     - FF
     - 9,044 hub
     - 234.1
     - 241.5
     - 252.1
     - 18.0
   * - ``clk_core``
     - FF
     - 26,568 in the tiles
     - 233.4
     - 243.2
     - 250.2
     - 16.8
   * - ``clk_core``
     - FF
     - all 35,612
     - 233.4
     - 242.8
     - 252.1
     - 18.7
   * - ``clk_fab``
     - SS
     - 355 hub
     - 257.7
     - 258.7
     - 260.5
     - 2.8
   * - ``clk_fab``
     - FF
     - 355 hub
     - 152.4
     - 153.4
     - 154.4
     - 2.0

Every memory clock pin (the 12 SRAMs and both clocks of the 6 register files) is driven by an ICGx4 clock gate
of its own. The gate is enabled by the SRAM's chip enable or by the register file port's enable, so a memory is
clocked only in the cycles that use it. The memories are clocked ahead of the hub registers, because their inputs
need 50 ps of hold and have setup to spare. The flow hangs each gate, through a tap buffer, on a tree net that
leads the registers' mean arrival by at least 50 ps at SS, or 140 ps for the write clocks of the ingress register
files, which take the port data without a register. On ``clk_core`` the memories' clock pins arrive from 324.6
to 357.3 ps (mean 342.7) at SS and from 190.0 to 215.6 ps (mean 201.9) at FF. On ``clk_fab`` they arrive from
132.6 to 210.8 ps at SS and from 67.0 to 113.5 ps at FF. The fabric tree is only three buffers deep, so the eight
buffers at its root delay the fabric registers and leave the port net early enough for the ingress register
files.

The tiles' registers see ``clk_core`` about 1 ps before the hub's at SS and 2 ps after at FF. The port budgets
count from the hub registers alone. The same flat analysis gives a worst setup slack of +35.2 ps at SS, in the hub
on a path from the twist factor register into the twist unit's products, and a worst hold slack of +5.8 ps at FF,
also in the hub. The flat analysis runs in the layout tool's timer, because OpenROAD leaves the nets that cross a
tile's edge without parasitics (see the flat timing run records).

The chip's timer takes the insertion delay from the engine's Liberty views. At the slew that the driving cell
gives the port, their clock tree paths are 316.5 (min) to 420.7 ps (max) for ``clk_core`` and 184.8 to 249.4 ps
for ``clk_fab`` at SS, and 185.2 to 254.0 ps and 101.0 to 150.2 ps at FF. The port budgets assume that the
router's registers see ``clk_fab`` about 259 ps (SS) and 153 ps (FF) after the engine's ``clk_fab`` pin, and that
the register taking ``done`` sees ``clk_core`` about 397 ps and 241 ps after the ``clk_core`` pin. The chip's tree
should balance to these. Note that the fabric latency is about twice that of release 1.0 (131 ps and 74 ps)
because of the root buffers, so a chip tree balanced for release 1.0 must be balanced again.

Release 1.2 adds 33 flops to the hub, all on ``clk_core`` and each on the clock leaf of a neighbour. The added
load delays those leaves, so 160 hub registers on them (in the twist unit, the sum, the ingress feeder and the
gather) see ``clk_core`` 1 to 14 ps later at SS, and the latest new flop sees it at 415.2 ps. The hub's skew
grows from 18.3 to 28.1 ps at SS and from 13.0 to 18.0 ps at FF, and its mean moves by 0.2 ps at most. The
engine's own timing covers this. At the ports it moves only the Liberty views' ``clk_core``
max_clock_tree_path, by 5.8 ps at SS and 2.6 ps at FF (414.9 and 251.4 ps in release 1.1), and the latencies
that the chip's tree balances to stay as they were.

The tile alone, from its own ``clk`` pin, has 3,321 registers at 168.0 to 180.3 ps (mean 174.8, skew 12.3) at SS
and 95.1 to 105.9 ps (mean 101.8, skew 10.8) at FF.

Resets
------

``rst_core_n`` and ``rst_fab_n`` are active low and asynchronous at the pins. Each is synchronized into both
clocks by two-flop synchronizers, and each side resets on the OR of the two. They may come from any clock
domain and in any order, and need no timing beyond the 889 ps bound inside the engine.

* The fabric side closes ``in_ready`` and ``out_valid`` as soon as it sees a reset request and resets its logic
  one ``clk_fab`` cycle later.
* The core side stops popping the ingress FIFO, pushing the egress FIFO and writing banks at once, and resets
  its logic four ``clk_core`` cycles later, after the fabric side has closed both ports.
* ``done`` falls as soon as the core side sees a reset request, so it is low from the third ``clk_core`` edge of
  a reset. This holds for the first reset after power-up too.
* The ports reopen when both sides have left reset. The engine is ready for a packet when ``in_ready`` rises,
  and it drops beats until one arrives with ``in_first`` high.

Each reset must be held low for at least four cycles of the slower clock: 5.33 ns in functional mode and
40 ns in shift mode. A core reset clears the configuration and a fabric reset keeps it. No reset clears a
bank. The outcome of each reset alone and in mid-transfer is given in the interface description.

Twist selection
---------------

Release 1.2 adds two fields to the run packet's header. Bit 5 (``negate_twist``) runs the operator with -a and
bit 6 (``hop_only``) runs the hopping term alone, whatever bit 5 says. Each run keeps its own selection, and runs
with different selections follow each other with no drain. A host that sends zeros in bits [6:5], as release 1.1
requires, gets the 1.1 results bit for bit with the same timing at the ports. The Engine interface gives the
fields in its section Run packets.

Scan
----

Full scan with SDFH flops, which invert at each stage, and ICG clock gates with their test pin on ``scan_en``. The
memories' own clock gates are the exception, with their test pin tied low. Shift mode holds ``scan_en`` high and
runs every clock at 10 ns. No chain mixes clocks. The chains are stitched by location with the flops of each clock
gate together, and are regrouped by clock leaf once the tree stands. Each chain ends on the flop nearest its scan
output. Release 1.2 puts its 33 new flops into the hub's chains, each between two flops of its own clock leaf,
28 into chain 16 and 5 into chain 17, so chain 17 now inverts. The other chains keep the flops and order of
release 1.1. Patterns must be generated from the 1.2 netlist of the engine and the 1.1 netlist of the tile. The
lengths below were traced from the final netlists through the scan input pins, and a shift simulation through
every chain gives the same lengths and polarities. Chains 0 to 15 run through the tiles' own chains, chain
``2i`` and ``2i + 1`` through ``u_tile_i``, with only port buffers between the pins and the tile. A chain of odd
polarity gives back its input inverted.

.. list-table::
   :header-rows: 1

   * - Chains
     - Clock
     - Flops each
     - Through
     - Output
   * - 0, 2, 4, 6, 8, 10, 12, 14
     - ``clk_core``
     - 1,660
     - chain 0 of ``u_tile_0`` to ``u_tile_7``
     - true
   * - 1, 3, 5, 7, 9, 11, 13, 15
     - ``clk_core``
     - 1,661
     - chain 1 of ``u_tile_0`` to ``u_tile_7``
     - inverted
   * - 16
     - ``clk_core``
     - 3,031
     - hub
     - inverted
   * - 17
     - ``clk_core``
     - 3,009
     - hub
     - inverted
   * - 18
     - ``clk_core``
     - 3,004
     - hub
     - true
   * - 19
     - ``clk_fab``
     - 355
     - hub, fabric side
     - inverted

The chains hold 35,967 flops, and every scan flop of both levels is on one. A full load takes 3,031 shift cycles
(30.31 us at 10 ns), 27 more than in release 1.1. The tile's chains alone are chain 0 (1,660 flops, true) and
chain 1 (1,661 flops, inverted).

Power
-----

The micro-bump array over the engine is a model of the node's, written by the floorplan. Each rail has a
square array of 50 um pitch with 16 um pads. VDD starts at (12.5, 8.0) um and VSS at (37.5, 33.0) um, half a
pitch off, so that the bumps of the two rails alternate 35 um apart. 52 VDD and 37 VSS bumps lie on the engine
outside the notch. Each pad feeds the M9 straps of its own net that it covers, at 540 VDD and 444 VSS feed
points, which are the sign-off's power sources.

On the workload run of the testbench at the typical corner the engine draws 173.17 mW, which is 247.4 mA on each
rail at 0.70 V, or 4.76 mA a VDD bump and 6.69 mA a VSS bump on average. Of this, the eight tiles take 74.21 mW
(9.28 mW, 13.3 mA a rail each), the memories 67.05 mW and the hub's cells 31.92 mW. The 32 engines of the node
draw 7.92 A a rail. Release 1.1 drew 173.05 mW (247.2 mA a rail), so the ECO adds 0.12 mW, all of it in the
hub's cells. Release 1.0 drew 220.81 mW, with 114.43 mW in the memories. Nearly all of the difference from
release 1.0 is memory clock power, which the memory clock gates now save in the cycles that do not use a memory.

The static drop limit of 2% per rail is split as 0.5% in the tile and 1.5% at the engine, because the drops
add. The engine's drops are measured from the bump feed points, so the package and the bumps come on top.
Release 1.2 leaves the worst drops and their places as they were in release 1.1 (the engine's VDD drop grows by
0.002 mV).

.. list-table::
   :header-rows: 1

   * - Level
     - Rail
     - Worst drop
     - Limit
     - Where
   * - engine
     - VDD
     - 8.75 mV, 1.250%
     - 1.5%
     - clock tap buffer of link bank 1, (112.73, 243.81) um
   * - engine
     - VSS
     - 8.47 mV, 1.209%
     - 1.5%
     - clock tap buffer of link bank 1, (112.73, 243.54) um
   * - tile
     - VDD
     - 2.23 mV, 0.319%
     - 0.5%
     - a filler cell at (68.69, 64.53) um in the tile
   * - tile
     - VSS
     - 2.21 mV, 0.316%
     - 0.5%
     - a clock buffer at (68.69, 64.26) um in the tile

The engine's analysis draws each tile's current at one supply node of the tile. There the engine's drop is at
most 0.476% on VDD (``u_tile_1``) and 0.465% on VSS (``u_tile_4``). Added to the tile's own worst drop, a tile's
cells see at most 0.795% on VDD and 0.782% on VSS.

Notch keep-out
--------------

The notch is the rectangle from (220.32, 164.16) to (381.456, 360.72) um, 31,672.9 um2, for the node's
torus-link controller. It lies outside the engine's die polygon, and the layout holds a hard placement blockage
and routing obstructions on M1 to M9 over it. No pin of the engine lies on its edges and no M9 supply strap
crosses it.

The LEF abstract's ``SIZE`` is the full box (381.456 by 360.72 um), since LEF gives a macro one rectangle and
the kit's technology LEF has no overlap layer. Its obstructions cover only the L, as two rectangles a layer
(0 to 381.456 by 0 to 164.16 um, and 0 to 220.32 by 164.16 to 360.72 um), so the notch is free on every layer.
The chip's floorplan must still allow the controller's cells inside the macro's box, for example with a
placement region over the notch.

Free M6 tracks over the tile
----------------------------

The tile routes its signals on M1 to M5, and its LEF obstructs those layers over the whole tile. On M6 it has
only its supply straps, 14 pairs of 0.288 um VDD and VSS straps at a pitch of 5.4 um, so engine wires can cross
a tile on M6 between them. Each tile lies under 1,169 horizontal M6 tracks of 0.064 um pitch. Of these, 140 are
under a strap and 46 more are within the strap's spacing, which leaves 983 free (84.1%), in runs of 71 or 72
tracks between strap pairs and shorter runs at the tile's north and south edges. All eight copies give the same
counts within one track.

Estimates
---------

The SRAM and register-file views are typical only, and the constraints derate them by 10% each way. These
figures rest on them and are estimates:

* every timing arc of the engine's Liberty views that passes through a memory, which includes the ingress data
  inputs, since the ingress data goes straight from the pins into the register files
* the memories' clock-pin latencies
* the memories' power, whose 45.00 mW of the 67.05 mW is the sign-off configuration's estimate of 3.0 mW per
  256x128 SRAM and 1.5 mW per 128x64 register file, and with it the engine's power, the rail currents, the
  current per bump and every static drop of the engine.
