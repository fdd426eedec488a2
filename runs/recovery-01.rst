Power and area recovery for release 1.1
=======================================

The breakdown of release 1.0 (``runs/breakdown-01.rst``) showed three things to go after. The memories took
114.4 mW of the engine's 220.8 mW, almost all of it clock power drawn on every edge. The tile had 1,078 hold
buffers, 760 of them on scan hops, and the hub had 2,690, at memory pins, on the ingress data and on scan hops.
We took the causes one at a time and built both levels after each change. The figures below are the flow's own
reports after routing (``reports/final.txt`` and ``make size-report``'s script), unless a row names a sign-off
run. The 1.0 rows come from the same scripts on the 1.0 build of 833007b.

Scan hops in the tile
---------------------

Cause. The chains were stitched by location alone, so 670 of the tile's 743 buffered hops joined flops behind
different clock gates. The gated branches of the tree arrive a few picoseconds apart, and a hop of a few
microns has only the flop's clock-to-output delay to cover the 8 ps hold uncertainty. The hold repair also
used buffers, since the delay cells were barred outside the engine.

Change. Within each chain's slab, the flops of each clock gate (and those behind none) now form a serpentine of
their own. Hold repair at both levels takes the HB delay cells, which the engine already used.

=======================  ========  ===========  ===========  ==============  ============
Tile (commit)            Cells     Cell area    Hold cells   Hold area       Setup / hold
=======================  ========  ===========  ===========  ==============  ============
1.0 (833007b)            19,851    3,135.7 um2  1,078        87.95 um2       +11.9 / +9.8
delay cells only         19,735    3,105.2 um2  962          58.89 um2       +13.6 / +9.4
gate stitching only      19,191    3,089.7 um2  389          34.13 um2       +13.1 / +9.7
both (1b1791c)           19,033    3,068.7 um2  221          15.69 um2       +13.0 / +9.4
=======================  ========  ===========  ===========  ==============  ============

Setup is at SS and hold at FF, in ps. The two changes add up, and stitching by gate is worth most.

Memory clocks
-------------

Cause. A 256x128 SRAM draws 1.345 pJ on each clock edge whether or not it is selected, 3.03 mW at
1.125 GHz, and a register file 5.05 mW on its two clocks. On the workload the spinor and link banks are
selected in 28 to 30% of cycles, and the register file ports in 24 to 37%. The memories were also clocked with
the registers, while their inputs need 50 ps of hold. Every data input then needed about 50 ps of delay cells,
although it had over 250 ps of setup slack at SS. The ingress data come from the ports with a zero minimum
delay, so they needed the most.

Change. The SRAM and register file wrappers put an ICGx4 clock gate in front of each memory clock pin. It is
enabled by ``chip_enable`` or by the port's enable. A cycle without the enable leaves the macro as it was, so no
behaviour at the ports changes. The layout takes each gate's clock pin off the tree before it is built. It then
hangs the gate, through a tap buffer, on the latest tree net that clocks the memory 50 ps ahead of the hub
registers at SS, or 140 ps for the register files that the ports feed. A tap still late after placement moves
up a level, for at most three rounds. The fabric clock's tree is only three buffers deep. Eight buffers at its
root move its registers later and leave the port net early enough for the ingress register files.

=======================  ========  ===========  ===========  ==============  ============
Hub (commit)             Cells     Cell area    Hold cells   Hold area       Setup / hold
=======================  ========  ===========  ===========  ==============  ============
1.0 (833007b)            54,384    8,274.2 um2  2,690        198.68 um2      +29.9 / +7.3
tile change only         54,392                 2,649                        +53.4 / +6.4
memory gates (f348619)   52,819    8,053.3 um2  1,189        73.59 um2       +31.4 / +7.2
=======================  ========  ===========  ===========  ==============  ============

At route in f348619 the memories on ``clk_core`` arrive 59.5 ps ahead of the hub registers' mean at SS (422.6
against 482.1 ps), and those on ``clk_fab`` 85 ps ahead (151.1 against 236.0 ps). The two leads were set by
reading the hold paths. With a lead of 100 ps the spinor banks' read data reached the crossbar registers
too early, and 264 hold chains moved there. The gates are RVT in the final RTL, like every cell that the RTL
places by name, so the kit's simulation model serves the project's own simulations.

Hold repair that pads
---------------------

Cause. Of the hub's remaining hold buffers, 1,576 came from one call at global routing. That call had found a
single end that missed, by 0.6 ps. The layout tool's hold repair also pads every end that meets the margin
narrowly, on wires that it takes a little worse than estimated. Most of those ends then had +40 to +70 ps at
FF on the extracted routes. An example is the tiles' ``res_data`` into ``u_sum``, which the breakdown found
at +42 ps.

Change. Hold repair now mends only the ends under the margin. The option stands in the tool layer's
``repair_hold`` hook. The hub's margin is 5 ps and the tile keeps 10 ps. After the tree stands, each chain is
regrouped by leaf net in the order that the placed chain first reaches each leaf. A hop then crosses between
leaves only where a leaf's flops end (64 and 58 times in the tile's two chains, about 135 times in each hub
core chain). A chain now ends on the flop nearest its scan output. The gate stitching had left the tile's
last flops far from the port, and the scan output arcs had grown by 50 ps.

=======================  ========  ===========  ===========  ==============  ============
Level (commit)           Cells     Cell area    Hold cells   Hold area       Setup / hold
=======================  ========  ===========  ===========  ==============  ============
tile (f836a5a)           18,911    3,064.1 um2  82           7.57 um2        +15.3 / +8.3
hub (f836a5a)            52,630    8,069.6 um2  60           4.75 um2        +41.5 / +5.4
=======================  ========  ===========  ===========  ==============  ============

The sign-off runs on these layouts passed every check but one. The tile run passed with 9.28 mW, 3,064.06 um2
of cells, setup +17.2 ps and hold +7.7 ps. The engine run drew 173.05 mW and had setup +51.9 ps and hold
+4.7 ps, but its gate-level simulation failed. In test ``reset_shift``, seed 3, ``done`` rose 45 ns after
power-up, before the first reset had acted. The core logic resets four core cycles after its request, and
until then its state is arbitrary. The new netlist's random start state showed it where 1.0's had not. The
done register is now also cleared while the reset request or its delay line is up, so the port is low from
the third core edge of a reset. The RTL bench passes unchanged.

Timing repair buffers and register power
----------------------------------------

The hub's timing repair buffers hardly changed (7,923 in 1.0, 7,877 after the done change). Of 1.0's, 5,449
sit within 15 um of a spinor or link bank, 806 beside a tile, 300 beside a register file and 1,368 elsewhere.
They repeat the crossbar's and link feeder's long wires from the bank pins through the channels between the
banks to the tiles. Moving them would mean a new macro placement and channel plan, which this revision did
not take on. The hub's register arrays (the link stream buffers and the crossbar registers) have no clock
gates. Their clock and register power, 6.8 and 14.9 mW, is also unchanged. Both stay open for a later
revision, since the power and area targets are met without them.

Not run
-------

- The memory figures rest on the kit's typical-only memory views and the requirements' fixed add-ons.
- Each step was judged on the flow's reports after routing. Only the step in f836a5a had sign-off runs, and
  the release run is recorded in the release record.
- Lead values other than 50, 100 and 140 ps and root delays other than 3, 6 and 8 buffers were not tried.
