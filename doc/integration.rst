Integration notes
=================

The engine (``dsl_engine``) is one hardened block of the node chip, which holds 32 copies of it. It is an L
in a 381.456 x 360.72 um box, with eight copies of the hardened hopping tile (``dsl_tile``, 75.60 x 75.60 um)
and 18 SRAM and register-file macros inside. It runs on two asynchronous clocks, ``clk_core`` at 0.833 ns and
``clk_fab`` at 1.333 ns, and is signed off at SS 0.63 V 100 C with 5% OCV, with hold also at FF. These notes
are for the owner of the chip's top level.

Release 2.1 adds the engine for a second node chip, whose engine slot is a rectangle (see The rectangular
engine). The L is unchanged from release 2.0.

Release 2.2 adds the engine for the first node chip's second production lot, whose register files have 64 words
(see The engine on 64-word register files). It takes the L's slot with the L's abstract.

Release 2.0 is the 1.2 GHz speed grade of release 1.4. It has 1.4's function, ``long_done`` included, and drops
into 1.4's place on the chip. Both levels are new layouts, built from RTL by the full flow with ``clk_core`` at
833 ps (889 ps in 1.4). ``clk_fab``, the scan shift at 10 ns, the uncertainty, the OCV and the corners are those of
1.4. No register stage was added in the sum, the twist or the tile, so every latency counted in ``clk_core`` cycles
is 1.4's, and the engine gives the same words in the same order. Inside, the tiles grew to 75.60 um square and
moved closer together (see Pins).

What changes for the chip:

* the timing views (Liberty at SS, TT and FF, each written in a session with one corner) and the parasitics
* the constraints, with ``clk_core`` at 833 ps and the reset and crossing bounds at 833 ps (``set_max_delay 833``)
* every latency in ns that counts ``clk_core`` cycles, which is shorter by the ratio of the periods
* the clock latencies at the engine's registers, so the chip's tree must be balanced again
* the power, 184.06 mW on the workload against 174.11 mW in 1.4
* the scan chains, so patterns must be generated again

What does not:

* the LEF abstract, whose outline, notch, pins (name, layer, shape and place) and obstructions equal 1.4's, so the
  chip floorplan and the pin order stay
* every port budget in ns
* every latency counted in ``clk_core`` cycles, and the minimum reset length

The figures below come from the release 2.0 build at commit 995c66f and from the 2.0 record runs of sign-off on both
levels of that build, which gave SIGNOFF PASS. ``make integration-figures`` measured them from that build and wrote
them to ``build/integration/figures.txt``. It gave every figure below except the spare cell counts, which come from
the spare cell check on the same layouts, and the ingress latencies, which are derived from their cycle counts.
Figures of release 1.4 are quoted only for comparison.

Hand-off views
--------------

``make handoff`` builds one folder a level, ``build/handoff/engine``, ``build/handoff/engine_rect`` (new in 2.1)
and ``build/handoff/tile``, from the final databases and the sign-off runs that ``make signoff`` left. It stops when a level's run did not give SIGNOFF
PASS, or when its views or constraints changed after that run. ``HANDOFF_UNSIGNED=1`` hands the level off all
the same and marks its manifest. Both levels come from the full flow. ``HANDOFF_ENGINE_BUILD`` and
``HANDOFF_ENGINE_RUN`` select the engine's database and sign-off run, and by default they take those of level
``engine``. Release 2.0 is handed off from level ``engine`` again. Level ``engine_eco2``, from which release 1.4
was handed off, is retired, because the sources now hold its change, and the release 1.4 commit (0ffaee3) rebuilds
it.

The engine's floorplan places every port from release 1.4's LEF. ``make lef-compare`` compares the built LEF with
1.4's and finds them equal in size, pins (name, layer, shape and place) and obstructions. A chip floorplan made
for 1.4 therefore takes the 2.0 LEF as it is.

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
   * - ``dsl_engine_spare_cells.txt``
     - every spare cell with its type, cluster, lower left corner and orientation (see Spare cells)
   * - ``signoff.txt``
     - verdict and figures of the sign-off run
   * - ``MANIFEST.txt``
     - size and SHA-256 of each file, the commit and whether the tree was clean

Each Liberty view is written in a session with one corner loaded and from constraints without driving
cells, so that a fast view does not carry the slow corner's clock-to-output and the clock port's driver is not
counted into every arc. The kit's extraction rules have a single corner, so the three SPEF files hold the
same parasitics. The stand-alone SDC comes per corner as well as per mode, because each budget counts from a
clock pin that is chosen at each corner (see Port budgets).

The engine flow writes no placement blockage into the GDS, which therefore has no shape on layer 31/0 and keeps
the die's own box. Release 1.1's GDS carried the blockages on 31/0, which is outside the kit's layer map, and
they reached 3 um past the die at the north edge, so that its bounding box was 381.456 x 363.72 um. Release 1.2
left them out too. ``make handoff-readback`` reads the GDS of both levels back against their DEF and LEF (top
cell, outline, pin labels, instances by master and the contents of each cell).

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
     - x 100.62 to 151.98
   * - south
     - ``clk_fab``, ``rst_fab_n``, ``in_valid``, ``in_ready``, ``in_first``
     - 5
     - x 131.24 to 133.55
   * - south
     - ``out_valid``, ``out_ready``, ``out_data[127:0]``
     - 130
     - x 180.40 to 192.78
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

In release 2.0 the tile is 75.60 um square (74.79 um in 1.4), because its outline is derived again at 60%
utilization from 2.0's area. It keeps its pin names, layer, order and pitch. Inside the fixed L the west column
has a pitch of 84.24 um and the two southeast columns a pitch of 83.376 um, which leaves channels of 7.78 and
8.64 um between the tiles, and the hub band starts at x = 77.76 um. None of this is seen at the engine's pins.

Port budgets
------------

Every budget counts from the clock at the hub's clock pin whose arrival is nearest the mean of the hub's registers,
as sign-off sets it. That pin sees ``clk_fab`` 128.7 ps (SS) and 71.8 ps (FF) after the clock edge, and ``clk_core``
420.6 ps and 253.7 ps, counted as in Clocks. On ``clk_fab`` it is one register at both corners, a flop of the
ingress FIFO's read pointer synchronizer (``u_ingress_fifo.u_read_gray_sync``). On ``clk_core`` it is an ingress
feeder register at SS and a link feeder register at FF. An input budget of 500 ps therefore means that the data must
reach the pin 500 ps after the clock edge reaches the engine's registers, and an output budget of 500 ps leaves
500 ps of the period to the logic outside. With the chip's tree balanced to these latencies (see Clocks), the
router's registers count from the same edge.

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
     - 833 ps from the pin to the synchronizers, no hold check
     - the same
   * - ``scan_en``
     - none
     - held at 0
     - held at 1

The minimum delays are 0 on every port. Inputs are driven by a BUFx4_ASAP7_75t_R and outputs load 4 fF.
Shift mode runs both clocks at 10 ns. The budgets are those of release 1.4 in ns, although ``clk_core`` is
faster, and the sign-off configuration holds the same numbers as its port limits. Only the reset bound follows the
core period.

Since release 1.3 the ingress pins end at flops and clock gates. ``in_data`` goes into the ingress stage, 256 flops
placed by the ingress pins, and ``in_valid`` and ``in_first`` go into the FIFO's control flops and the enables of
the stage's clock gates. The four ingress register files are written from the stage one ``clk_fab`` cycle later, so
no ingress pin reaches a memory any more. Each ``in_data`` pin's port buffer is a delay cell (HB4), which gives the
stage's inputs their hold at a minimum input delay of 0. The stage adds one ``clk_fab`` cycle to the ingress
latency:

.. list-table::
   :header-rows: 1

   * - From the ``clk_fab`` edge that accepts a beat
     - Release 1.4 (ns)
     - Release 2.0 (ns)
   * - to the write into the register files
     - 1.333
     - 1.333
   * - to the word offered to the packet parser
     - 4.000 to 4.889
     - 3.832 to 4.665

These figures hold in functional mode for a FIFO that the core side is free to read. The cycle counts are those of
1.4, so the write keeps its ``clk_fab`` cycle and the core side's part is shorter at 0.833 ns. The figures are
derived from the cycle counts, not measured. The host still sees a capacity of 128 beats, the staged beat included,
and one beat is accepted every ``clk_fab`` cycle while ``in_ready`` is high. The Engine interface gives the whole
ingress timing in its section Ingress timing.

Inside the engine each tile's spinor inputs have 615 ps, its link, configuration and reset inputs 578 ps,
``stall`` and ``site_start`` 300 ps, and its result outputs 533 ps, counted from a tile register at 176.0 ps (SS)
and 101.7 ps (FF). These matter only to an analysis that times the tiles by their own views. The Engine
specification derives them in its section Tile port budgets.

Clocks
------

``clk_core`` and ``clk_fab`` are asynchronous. They meet only in the six two-clock FIFOs and the reset
synchronizers, and every such path is held to one core period (833 ps) by ``set_max_delay``. ``clk_core`` reaches
the hub registers, the memories' clock gates and each tile's ``clk`` pin, and through the tiles' own trees their
registers. ``clk_fab`` reaches only the fabric side of the FIFOs, the ingress stage among them, the fabric side of
the reset control and the fabric chain.

The fabric tree is three buffers deep and has no delay buffers at its root. Three groups of cells hang on the
``clk_fab`` port net itself, off the tree:

* the six fabric memory clock gates (LVT ICGx4), placed by the pin, which are the write gates of the four ingress
  register files and the read gates of the two egress register files
* a tap buffer of the ingress stage's own (BUFx12f), placed amid the stage, which feeds its 16 clock gates (LVT
  ICGx4), each driving 16 stage flops with no buffer below it
* the tree itself, which clocks every other fabric register

The stage is thus clocked ahead of the other fabric registers, and the port delay cells on ``in_data`` give its
inputs the rest of their hold.

The latencies below were measured in a flat analysis with every tile's netlist and parasitics in place, in
functional mode. Each is the clock arrival at a register's clock pin, midway between early and late with the
sign-off derates, from the clock edge at the input of the SDC's driving cell. The driving cell and the port
wire take 6.4 ps of it on ``clk_core`` and 38.2 ps on ``clk_fab`` at SS, and 16.4 ps at the tile alone. The
registers include the spare flops.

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
     - 9,249 hub
     - 407.0
     - 420.7
     - 431.7
     - 24.7
   * - ``clk_core``
     - SS
     - 26,880 in the tiles
     - 393.6
     - 415.7
     - 434.8
     - 41.2
   * - ``clk_core``
     - SS
     - all 36,129
     - 393.6
     - 417.0
     - 434.8
     - 41.2
   * - ``clk_core``
     - FF
     - 9,249 hub
     - 246.4
     - 253.8
     - 259.8
     - 13.4
   * - ``clk_core``
     - FF
     - 26,880 in the tiles
     - 241.4
     - 254.9
     - 268.5
     - 27.1
   * - ``clk_core``
     - FF
     - all 36,129
     - 241.4
     - 254.6
     - 268.5
     - 27.1
   * - ``clk_fab``
     - SS
     - 628 hub
     - 122.1
     - 128.3
     - 132.4
     - 10.3
   * - ``clk_fab``
     - FF
     - 628 hub
     - 64.4
     - 70.5
     - 75.7
     - 11.3

The fabric registers see ``clk_fab`` 128.3 ps after the edge at SS and 70.5 ps at FF, within the specification's
170 ps at SS. The tiles' registers see ``clk_core`` 5.0 ps before the hub's at SS and 1.1 ps after them at FF. The
port budgets count from the hub registers alone. The same flat analysis gives a worst setup slack of +9.8 ps at SS
and +135.3 ps at FF, and a worst hold slack of +3.9 ps at FF and +12.7 ps at SS. The flat analysis runs in the
layout tool's timer, because OpenROAD leaves the nets that cross a tile's edge without parasitics (see the flat
timing run records).

The tile alone, from its own ``clk`` pin, has 3,360 registers at 169.7 to 181.6 ps (mean 176.0, skew 11.9) at SS
and 94.5 to 107.1 ps (mean 101.7, skew 12.6) at FF.

Memory clocks
~~~~~~~~~~~~~

Every memory clock pin (the 12 SRAMs and both clocks of the 6 register files) is driven by an ICGx4 clock gate
of its own. The gate is enabled by the SRAM's chip enable or by the register file port's enable, so a memory is
clocked only in the cycles that use it. The memories' inputs need 50 ps of hold and have setup to spare, so we
clock them ahead of the registers where the tree allows it.

On ``clk_core`` each gate hangs, through a tap buffer, on the tree net that should bring its clock 50 ps ahead of
the hub registers' mean at SS. The 18 memory clock pins on ``clk_core`` arrive from 335.8 to 384.8 ps (mean
363.8) at SS and from 198.0 to 224.4 ps (mean 212.8) at FF.

On ``clk_fab`` the gates already hang on the port net, and the shallow tree leaves them little time ahead of the
registers. The six fabric memory clock pins arrive from 116.9 to 135.5 ps (mean 124.4) at SS and from 59.6 to
78.1 ps (mean 67.2) at FF. Against the mean of the fabric registers they come 3.9 ps early at SS and 3.3 ps early
at FF on average. The earliest is 11.4 ps (SS) and 10.9 ps (FF) ahead of that mean, and the latest 7.2 ps and
7.6 ps behind it. The engine repairs the rest of the hold at the register files' fabric inputs with delay
cells.

Balancing the chip's tree
~~~~~~~~~~~~~~~~~~~~~~~~~

The port budgets assume that the router's registers see ``clk_fab`` as late after the engine's ``clk_fab`` pin
as the engine's fabric registers do, and that the register taking ``done`` sees ``clk_core`` as late as the hub
registers. A chip tree balanced for release 1.4 must be balanced again, since both clocks moved:

.. list-table::
   :header-rows: 1

   * - Clock
     - Corner
     - Release 1.4 (ps)
     - Release 2.0 (ps)
     - Change (ps)
   * - ``clk_fab``
     - SS
     - 122.9
     - 128.3
     - +5.4
   * - ``clk_fab``
     - FF
     - 68.8
     - 70.5
     - +1.7
   * - ``clk_core``
     - SS
     - 403.6
     - 420.7
     - +17.1
   * - ``clk_core``
     - FF
     - 244.2
     - 253.8
     - +9.6

These are the mean arrivals at the hub registers, counted as in the latency table above. Release 1.4's figures
were measured on the 1.3 layout, whose tree cells and sinks the 1.4 ECO kept.

The chip's timer takes the insertion delay from the engine's Liberty views. At the slew that the driving cell
gives the port, their clock tree paths are 326.9 (min) to 440.0 ps (max) for ``clk_core`` and 81.1 to 99.0 ps for
``clk_fab`` at SS, and 192.7 to 269.7 ps and 44.7 to 60.4 ps at FF. That slew is 21.9 ps on ``clk_core`` and
97.6 ps on ``clk_fab`` at SS, and 11.2 ps and 47.9 ps at FF. Note that the ``clk_fab`` pin drives the six
memory gates, the stage's tap and the tree directly.

Resets
------

``rst_core_n`` and ``rst_fab_n`` are active low and asynchronous at the pins. Each is synchronized into both
clocks by two-flop synchronizers, and each side resets on the OR of the two. They may come from any clock
domain and in any order, and need no timing beyond the 833 ps bound inside the engine.

* The fabric side closes ``in_ready`` and ``out_valid`` as soon as it sees a reset request and resets its logic
  one ``clk_fab`` cycle later.
* The core side stops popping the ingress FIFO, pushing the egress FIFO and writing banks at once, and resets
  its logic four ``clk_core`` cycles later, after the fabric side has closed both ports.
* The tiles enter and leave reset two ``clk_core`` cycles after the hub's core logic, one cycle later than in
  release 1.4, because each tile registers its reset. No port shows this, and a packet accepted after the ports
  reopen reaches the tiles only after they have left reset.
* ``done`` falls as soon as the core side sees a reset request, so it is low from the third ``clk_core`` edge of
  a reset. This holds for the first reset after power-up too.
* A fabric reset clears the ingress stage with the FIFO's write pointer. A beat still in the stage is lost with
  the FIFO, as any beat accepted before the ports close may be.
* The ports reopen when both sides have left reset. The engine is ready for a packet when ``in_ready`` rises,
  and it drops beats until one arrives with ``in_first`` high.

Each reset must be held low for at least four cycles of the slower clock: 5.33 ns in functional mode and 40 ns in
shift mode, as in release 1.4. A core reset clears the configuration and a fabric reset keeps it. No reset clears a
bank. The outcome of each reset alone and in mid-transfer is given in the interface description.

Twist selection
---------------

Each run packet selects its own twist in its header. Bit 5 (``negate_twist``) runs the operator with -a and
bit 6 (``hop_only``) runs the hopping term alone, whatever bit 5 says. Each run keeps its own selection, and runs
with different selections follow each other with no drain. A host that sends zeros in bits [6:5], as release 1.1
requires, gets the 1.1 results bit for bit. The Engine interface gives the fields in its section Run packets.

Long done pulse (release 1.4)
-----------------------------

Release 1.4 adds configuration bit 69, ``long_done``, which makes ``done`` two ``clk_core`` cycles long, so that an
event unit sampling ``done`` at every second edge cannot miss it. The bit resets to 0, a core reset clears it and a
fabric reset keeps it. A chip that never sets it sees the 1.3 pulse bit for bit. With the bit set, the pulse starts
in the cycle where the 1.3 pulse starts. Two runs' pulses have at least 73 low cycles between them at 0.833 ns (68
at 0.889 ns), because the spacing is set by the run's egress words on ``clk_fab``.

The change is a metal-only ECO on the 1.3 engine, built from four of the hub's spare clusters, and the tile does not
change. No cell is added, moved or resized, and no wiring on M6 or above changes, so the outline, the pins, the LEF
and the port budgets stay those of release 1.3. The clock tree keeps its cells and its sinks, because the delay
register's spare flop already sat on the run-done register's leaf net. ``done`` is still driven by its register with
no gate after it, and keeps its 400 ps output budget. A chip built around 1.3 therefore needs no new floorplan and
no new balancing of its tree. The hand-off of release 1.4 was built from the ECO level, ``engine_eco2``, and its
spare list marked the cells that the ECO used. The release run of 1.4 measured the engine's timing, power and drop
again on the ECO level, and they are those of release 1.3 within 0.6 ps and 0.01 mW. The Engine interface gives the
port's behaviour in its section Done pulse.

Release 2.0 holds the change in its sources and is built by the full flow, so its ``done`` pulse is 1.4's and every
spare cell is free.

Scan
----

Full scan with SDFH flops, which invert at each stage, and ICG clock gates with their test pin on ``scan_en``. The
memories' own clock gates have theirs on ``scan_en`` too, since the RTL ties it low and scan insertion connects
every tied test pin. Shift mode holds ``scan_en`` high and runs every clock at 10 ns. No chain mixes clocks. The
chains are stitched by location with the flops of each clock gate together, and are regrouped by clock leaf once
the tree stands. Each chain ends on the flop nearest its scan output. Chains 0 to 15 run through the tiles' own
chains, chain ``2i`` and ``2i + 1`` through ``u_tile_i``, with only port buffers between the pins and the tile. A
chain of odd polarity gives back its input inverted.

Both levels are new netlists, so patterns must be generated from the 2.0 netlists of the tile and the engine.
The ingress stage's flops are on the fabric chain (19). Every spare flop is on a chain of its own clock: 32 in
each tile and 94 in the hub's core chains. Each spare flop takes the clock of the register nearest to it, and in
release 2.0 every hub cluster took ``clk_core``, so the fabric chain holds no spare flop. A spare flop's D is tied
low, so it captures 0.
The lengths below were traced from the final netlists through the scan input pins.

.. list-table::
   :header-rows: 1

   * - Chains
     - Clock
     - Flops each
     - Through
     - Output
   * - 0, 2, 4, 6, 8, 10, 12, 14
     - ``clk_core``
     - 1,680
     - chain 0 of ``u_tile_0`` to ``u_tile_7``
     - true
   * - 1, 3, 5, 7, 9, 11, 13, 15
     - ``clk_core``
     - 1,680
     - chain 1 of ``u_tile_0`` to ``u_tile_7``
     - true
   * - 16, 17, 18
     - ``clk_core``
     - 3,083
     - hub
     - inverted
   * - 19
     - ``clk_fab``
     - 628
     - hub, fabric side
     - true

The chains hold 36,757 flops, and every scan flop of both levels is on one. A full load takes 3,083 shift cycles
(30.83 us at 10 ns), 41 more than in release 1.4. The tile's chains alone are chain 0 and chain 1, of 1,680 flops
each, both true.

Spare cells
-----------

Both levels carry spare cells for metal-only ECOs, in clusters that all hold the same 12 LVT cells:

* two scan flops (SDFHx1), for a retimed bit or a bit delayed by two cycles
* an XNOR2x1, for a parity or compare bit
* an AO22x1, which makes a 2-to-1 multiplexer with an inverter on its select
* an AO21x1 and an OA21x2, for an enable gated by a condition or a set or clear term
* a NAND2x1 and a NOR2x1
* an INVx1 and an INVx2
* a BUFx2
* a TIELOx1, which ties every input of the cluster

.. list-table::
   :header-rows: 1

   * - Level
     - Clusters
     - Spare cells
     - Share of placed cells
     - Farthest logic cell from a cluster
   * - tile (each copy)
     - 16
     - 192
     - 0.96% of 20,018
     - 12.97 um (limit 20 um)
   * - hub
     - 47
     - 564
     - 1.00% of 56,345
     - 25.86 um (limit 30 um)

The whole engine thus holds 175 clusters and 2,100 spare cells. In the tile the clusters sit on a 4 x 4 grid
over the core. In the hub one cluster sits in each of the six crossbar channels, at the mid-height of each bank
row, because the cells at the bank pins are too far from any other place. The hub's other clusters follow the
logic, several of them along the south edge by the FIFOs and feeders. No spare cell lies in a macro halo or in
the notch.

The gates and the tie cell are fixed and ``dont_touch``. Every gate input and both flops' D pins are on the
cluster's own tie net, and every gate output is open. Any spare pin is therefore reconnected by a change of
metal and vias alone. The spare flops are clocked from a leaf of the tree like any other sink, behind no clock
gate, so an ECO that takes one needs no clock wiring. Each keeps its place in its scan chain, and an ECO
rewires only its D and Q. Repair may resize a spare flop, and two of the hub's are now x4, so an ECO
should take each cell's type from the hand-off list.

The hand-off lists every spare cell of a level in ``dsl_<level>_spare_cells.txt``, with its type, cluster, lower
left corner and orientation. A spare cell is named ``spare_<cluster>_<role>`` (for example
``spare_c27_flop_0``). The Engine specification gives the mix and its reasons in its section Spare cells.

Power
-----

The micro-bump array over the engine is a model of the node's, written by the floorplan. Each rail has a
square array of 50 um pitch with 16 um pads. VDD starts at (12.5, 8.0) um and VSS at (37.5, 33.0) um, half a
pitch off, so that the bumps of the two rails alternate 35 um apart. 52 VDD and 37 VSS bumps lie on the engine
outside the notch. Each pad feeds the M9 straps of its own net that it covers, at 540 VDD and 444 VSS feed
points, which are the sign-off's power sources.

On the workload run of the testbench at the typical corner the engine draws 184.06 mW in the 2.0 record run,
which is 262.9 mA on each rail at 0.70 V, or 5.06 mA a VDD bump and 7.11 mA a VSS bump on average. Of this, the
eight tiles take 81.18 mW (10.15 mW, 14.5 mA a rail each), the memories 68.33 mW and the hub's cells 34.55 mW.
The 32 engines of the node draw 8.41 A a rail. Release 1.4 drew 174.11 mW.

The workload takes 12.292 ``clk_core`` cycles a site, which is 10.24 ns at 0.833 ns against 10.92 ns in release
1.4. A site therefore costs 1.88 nJ, against 1.90 nJ in 1.4.

The static drop limit of 2% per rail is split as 0.5% in the tile and 1.5% at the engine, because the drops
add. The engine's drops are measured from the bump feed points, so the package and the bumps come on top.

.. list-table::
   :header-rows: 1

   * - Level
     - Rail
     - Worst drop
     - Limit
     - Where
   * - engine
     - VDD
     - 4.28 mV, 0.611%
     - 1.5%
     - a ``clk_core`` tree buffer at (79.87, 112.59) um
   * - engine
     - VSS
     - 4.06 mV, 0.580%
     - 1.5%
     - a ``clk_core`` tree buffer at (177.07, 150.66) um
   * - tile
     - VDD
     - 1.69 mV, 0.241%
     - 0.5%
     - a clock leaf buffer at (36.02, 57.51) um in the tile
   * - tile
     - VSS
     - 2.24 mV, 0.320%
     - 0.5%
     - the same clock leaf buffer, at (36.02, 57.78) um

The engine's analysis draws each tile's current at one supply node of the tile. There the engine's drop is at
most 0.531% on VDD (``u_tile_1``) and 0.533% on VSS (``u_tile_4``). Added to the tile's own worst drop, a tile's
cells see at most 0.772% on VDD and 0.853% on VSS.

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
a tile on M6 between them. Each tile lies under 1,181 or 1,182 horizontal M6 tracks of 0.064 um pitch. Of these,
140 are under a strap and 45 or 46 more are within the strap's spacing, which leaves 995 to 997 free (84.3%), in
runs of 71 or 72 tracks between strap pairs and shorter runs at the tile's north and south edges.

Timing the shift mode
---------------------

In shift mode ``scan_en`` is held high, and so is the test pin (SE) of every clock gate: the 16 gates of the
ingress stage and the 24 memory gates in the hub, and the 11 gates of each tile. An ICG with its test pin high is
open, so the 256 stage flops, the memories and the tile registers behind these gates take every clock edge, and
sign-off times them that way.

The kit's ICG cells give three arcs from CLK to GCLK. The default arc has no condition and is the only one with a
rising edge. The other two are falling arcs, under the conditions ``ENA | SE`` and ``!ENA & !SE``. The OpenSTA
installed here (sta 3.1.0, and the timer inside OpenROAD 26Q2) drops a default arc whenever the constants make the
condition of another arc between the same pins true. With SE at 1, the ``ENA | SE`` arc applies and the default arc
is dropped. No rising edge then passes the gate, and everything behind it goes untimed in that mode. A gate whose
ENA is held at 1 behaves the same way. No session setting changes this. Sign-off reads the sequential libraries
with that one condition removed, and the sessions that write the hand-off SDC and run the flat timing read a copy
made the same way.

Each shift-mode SDC of the hand-off therefore sets every clock gate input that the mode holds at 1 to don't care
(``set_logic_dc``), 40 pins at the engine and 11 at the tile, all of them SE, and gives the reason in a comment at
its top. With these pins unknown, a timer on the kit's own libraries keeps the default arc. The timing checks on
ENA have the same tables with and without their condition, so the engine's port slacks and the worst slacks of both
levels come out equal to sign-off's. Only a falling arc at GCLK differs, and no register uses it. The timer warns
once for each pin (STA-1521) that the propagated 1 differs from the constraint.

A timer that keeps the rising arc with the test pin high can drop these lines. A chip-level run that times the
engine or the tiles by their netlists in shift mode needs the same lines, or the same change to the library. The
hand-off read-back stops on any clock gate that passes no rising edge. On the 2.0 hand-off the read-back with
these lines gives the engine's port slacks in both modes equal to sign-off's within 0.001 ps, and ``in_data``
hold into the stage at +9.8 ps at FF in both modes.

The rectangular engine (new in 2.1)
-----------------------------------

The second node chip keeps its torus-link controller outside the row of engines, so its engine slot is a plain
rectangle of 303.264 x 347.76 um (105,463.1 um2). Level ``engine_rect`` is the same engine as the L: the same
netlist (``dsl_engine``), tile views, constraints, port budgets and bench, on a floorplan of its own. Everything
in these notes holds for it except the outline, the notch, the pins' places and the figures of this section.
``make handoff`` writes its views to ``build/handoff/engine_rect`` with the same file names as the L's, and
``make handoff-readback`` reads them back into ``build/handoff/readback_engine_rect``. On the release build of
ae8c340 the rectangle's GDS and LEF read back equal to its DEF, and its netlist with the SPEF gives sign-off's
port slacks within 0.001 ps in both modes (``in_*`` hold +13.8 ps at FF, ``scan_*`` setup +46.9 ps at SS).

The figures below come from the build of commit c533ea4 and the ``--record`` sign-off run of ``engine_rect`` on
that layout, which gave SIGNOFF PASS, measured by ``make integration-figures`` into
``build/integration/engine_rect/figures.txt``. The L's figures are those above.

Abstract and pins
~~~~~~~~~~~~~~~~~

The LEF's ``SIZE`` is the die, 303.264 by 347.76 um, and its obstructions cover the whole die on M1 to M8, with
the M9 straps as supply pins, as over the L's body. The tiles stand in two columns at the west and east edges,
ports facing the hub between them. The engine keeps the L's 435 signal ports with their names, layers and shapes. Pins on the south and
north edges are on M5, those on the west and east edges on M4.

.. list-table::
   :header-rows: 1

   * - Ports
     - Edge
     - Place in the rectangle
   * - ``in_*``, ``out_*``, ``clk_fab``, ``rst_fab_n`` (391)
     - south
     - the L's row, 2.592 um further east: ``in_data`` 103.212 to 154.572 um, ``out_data`` 183.180 to
       195.372 um, with the L's order and steps
   * - ``clk_core``, ``rst_core_n``, ``scan_en``, hub scan chains 16 and 19
     - south
     - the L's places, 2.592 um further east
   * - hub scan chains 17 and 18
     - north
     - the L's places, 2.592 um further east
   * - ``done``
     - west
     - y = 77.964 um, as in the L
   * - scan chains 0 to 7 (tiles 0 to 3)
     - south, west, north
     - as in the L
   * - scan chains 8 to 15 (tiles 4 to 7)
     - south, east, north
     - mirrored from chains 0 to 7 about the middle of the die, M4 on the east edge at y = 162.252 to
       169.548 um

The fabric channel's wiring from the NoC router therefore keeps its pitch and order and only moves with the
engine's slot. ``make lef-compare`` holds the south row to the L's abstract with the offset free, and its cut
sees one moved pin fail.

Budgets and clocks
~~~~~~~~~~~~~~~~~~

The port budgets and the constraints are the L's, and the hand-off SDC of each mode and corner differs only in the
reference registers' latencies below. The rectangle's clock arrivals, counted as in the latency table of Clocks:

.. list-table::
   :header-rows: 1

   * - Clock
     - Corner
     - Registers
     - Rectangle mean, skew (ps)
     - L mean, skew (ps)
   * - ``clk_core``
     - SS
     - hub
     - 428.7, 33.5
     - 420.7, 24.7
   * - ``clk_core``
     - SS
     - all
     - 423.9, 33.5
     - 417.0, 41.2
   * - ``clk_core``
     - FF
     - hub
     - 261.7, 15.0
     - 253.8, 13.4
   * - ``clk_fab``
     - SS
     - hub
     - 129.6, 19.0
     - 128.3, 10.3
   * - ``clk_fab``
     - FF
     - hub
     - 72.4, 14.7
     - 70.5, 11.3

A chip tree balanced for the L must be balanced again for the rectangle, by +8.0 ps on ``clk_core`` and +1.3 ps
on ``clk_fab`` at SS. The fabric registers see ``clk_fab`` at most 137.5 ps after the edge at SS, within the
170 ps of the specification. The Liberty views' clock tree paths at the port's slew are 337.7 to 441.0 ps for
``clk_core`` and 82.4 to 109.6 ps for ``clk_fab`` at SS.

Power and static drop
~~~~~~~~~~~~~~~~~~~~~

The bump model is the L's laid over the rectangle: 42 VDD bumps from (12.5, 8.0) um and 42 VSS bumps from
(37.5, 33.0) um, at 476 and 504 feed points on M9. On the workload at TT the rectangle draws 183.69 mW, 262.4 mA
a rail at 0.70 V or 6.25 mA a bump, of which the tiles take 81.18 mW and the memories 68.28 mW. The 32 engines of
such a node draw 8.40 A a rail.

.. list-table::
   :header-rows: 1

   * - Rail
     - Worst drop at the engine (limit 1.5%)
     - At a tile's supply node
     - With the tile's own drop (limit 2%)
   * - VDD
     - 5.78 mV, 0.826%, a ``clk_core`` tree buffer at (188.14, 285.39) um
     - 0.530% (``u_tile_1``)
     - 0.771%
   * - VSS
     - 5.60 mV, 0.800%, a ``clk_core`` leaf buffer at (142.88, 19.44) um
     - 0.526% (``u_tile_4``)
     - 0.846%

The engine on 64-word register files (new in 2.2)
-------------------------------------------------

The first node chip's second production lot takes its two-clock register files from a memory compiler whose
largest file has 64 words. For that lot, level ``engine_rf64`` builds each of the L's six FIFO register files from
two ``fakeregfile_64x64`` macros. It is otherwise the L's engine (``dsl_engine``) with the L's outline, tiles,
pins, constraints, port budgets and bench, and it drops into the L's slot. Everything in these notes holds for it
except the figures that its own views and sign-off run give.

What does not change for the chip:

* the LEF abstract, which is the L's byte for byte (``make lef-compare``), so the chip floorplan, the pin order,
  the notch keep-out and the bump model stay
* the ports, every port budget in ns, every latency counted in ``clk_core`` or ``clk_fab`` cycles, and the minimum
  reset length
* the clocks, corners and modes

What changes:

* the netlist and the timing views, whose arcs through a memory (those of ``out_ready``, which enables the egress
  files' read) now pass the halves and the read select
* the clock latencies at the engine's registers, so a chip tree balanced for the L must be balanced again, and the
  reference latencies in the hand-off SDC
* the power, the rail currents and the static drop, with twelve register files in place of six
* the scan chains, which are stitched on the derivative's own layout and hold the six read select flops as well,
  so patterns must be generated again

The derivative's figures below come from ``make integration-figures`` on the layout of commit 0351d5a and its
whole sign-off run. Each half counts 1.25 mW in the sign-off configuration, the 128x64 file's 1.5 mW scaled by the
areas of the kit's views, and the halves' views are typical only, so the memory power and every figure that rests
on it are estimates, as for the L (see Estimates).

``make handoff-readback`` read the derivative's hand-off folder back in fresh sessions on the layout of 0351d5a. Its
netlist with SPEF gives the sign-off run's port slacks within 0.001 ps in both modes, and its Liberty views give
them within 6 ps, but for the resets' setup, which they give 86.6 ps larger. In func mode the ports keep these
slacks (ps):

.. list-table::
   :header-rows: 1

   * - Ports
     - Setup at SS
     - Hold at FF
   * - ``in_*``
     - 451.0
     - 6.2
   * - ``out_*``
     - 429.0
     - 5.6
   * - ``done``
     - 273.4
     - 52.8
   * - ``scan_*``
     - 32.3
     - 7.1

Clock arrivals, counted as in the latency table of Clocks:

.. list-table::
   :header-rows: 1

   * - Clock
     - Corner
     - Registers
     - ``engine_rf64`` mean, skew (ps)
     - L mean, skew (ps)
   * - ``clk_core``
     - SS
     - hub
     - 385.0, 26.6
     - 420.7, 24.7
   * - ``clk_core``
     - SS
     - all
     - 378.4, 31.8
     - 417.0, 41.2
   * - ``clk_core``
     - FF
     - hub
     - 230.6, 19.2
     - 253.8, 13.4
   * - ``clk_fab``
     - SS
     - hub
     - 148.9, 11.2
     - 128.3, 10.3
   * - ``clk_fab``
     - FF
     - hub
     - 81.1, 10.6
     - 70.5, 11.3

A chip tree balanced for the L must be balanced again for the derivative, by -35.7 ps on ``clk_core`` and +20.6 ps
on ``clk_fab`` at SS. The ``clk_fab`` pin drives twelve register file clock gates in place of six, and its slew at
SS is 142.0 ps, so the fabric registers see ``clk_fab`` at most 153.2 ps after the edge at SS, within the 170 ps
of the specification. The Liberty views' clock tree paths at the port's slew are 299.4 to 400.9 ps for
``clk_core`` and 85.6 to 116.2 ps for ``clk_fab`` at SS.

On the workload at TT the derivative draws 190.78 mW, 272.5 mA a rail at 0.70 V, of which the tiles take 81.18 mW
and the memories 75.07 mW (views 24.07 mW, the sign-off configuration's estimates 51.00 mW). With the L's bump
model that is 5.24 mA a VDD bump and 7.37 mA a VSS bump on average, and the 32 engines of a node draw 8.72 A a
rail.

.. list-table::
   :header-rows: 1

   * - Rail
     - Worst drop at the engine (limit 1.5%)
     - At a tile's supply node
     - With the tile's own drop (limit 2%)
   * - VDD
     - 4.59 mV, 0.656%, a ``clk_core`` tree buffer at (140.08, 48.87) um
     - 0.531% (``u_tile_1``)
     - 0.772%
   * - VSS
     - 4.99 mV, 0.713%, a ``clk_core`` tree buffer at (113.45, 257.58) um
     - 0.533% (``u_tile_4``)
     - 0.853%

Estimates
---------

The SRAM and register-file views are typical only, and the constraints derate them by 10% each way. These
figures rest on them and are estimates:

* every timing arc of the engine's Liberty views that passes through a memory, such as the arcs of ``out_ready``,
  which enables the egress register files' read (the ingress pins now end at flops and reach no memory)
* the memories' clock-pin latencies and their arrival against the fabric registers
* the memories' power, whose 45.00 mW of the L's 68.33 mW (51.00 mW of the derivative's 75.07 mW) is the sign-off
  configuration's estimate of 3.0 mW per 256x128 SRAM, 1.5 mW per 128x64 register file and 1.25 mW per 64x64
  half, and with it the engine's power, the rail currents, the current per bump and every static drop of the
  engine.
