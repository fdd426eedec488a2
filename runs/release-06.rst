Release 2.0
===========

``make signoff THREADS=8`` ran on a clean checkout of the release commit 2e20d61 with an empty build folder. It
built the tile and the engine from RTL by the full flow at 833 ps, ran the sign-off command at both levels with
the release bars, then the project's own checks::

    SIGNOFF PASS tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS engine: 31 passed; not applicable: frozen, antenna, faults

The run took 2,066 s. Its tile and engine DEF files and the engine's LEF are byte for byte those of the build on
which the figures were recorded (commit 995c66f's layouts, whole ``--record`` runs that gave SIGNOFF PASS at both
levels), and its GDS files hold the same geometry (KLayout's layout comparison) and differ only in the date
fields.

Own checks
----------

Every own check of ``make signoff`` passed on the two layouts:

- floorplan and scan at both levels, the tile's utilization (58.8%, band 55 to 65%), the channels (widest 8.64 um
  of six, limit 10 um) and the SLVT share (tile 11.6%, engine 6.9%);
- the scan shift of both tile chains (3,360 flops) and of all 20 engine chains (36,757 flops, 350 spare);
- the spare cells (tile 192 in 16 clusters, 0.96%; hub 564 in 47 clusters, 1.00%, every cell within 20 and 30 um)
  with the cut, which failed on the emptied channel and the reach;
- the fabric clock tree with its cut;
- the four-state reset check on the RTL and on the engine's final netlist at 833 ps, and its cut on ``done``;
- the LEF comparison: the engine's abstract equal to 1.4's, the tile's pin rows equal to 1.4's, and both cuts
  giving exactly their two differences;
- the flat timing with the split of every tile input path (setup +9.8 ps at SS, hold +3.9 ps at FF, in both
  modes).

The CI checks (``.ci/run``) passed on a clean clone of 60dc3ff, whose sources and flow are the release commit's, in
651 s with an empty HOME.

Figures
-------

===================================  ==============  ==============  ==============  ==============
Figure                               Tile 1.4        Tile 2.0        Engine 1.4      Engine 2.0
===================================  ==============  ==============  ==============  ==============
clock                                889 ps          833 ps          889 ps          833 ps
setup, func SS                       +10.8 ps        +20.7 ps        +29.9 ps        +8.1 ps
hold, FF                             +3.3 ps         +7.6 ps         +4.6 ps         +3.9 ps
hold, SS                             +19.9 ps        +25.8 ps        +8.0 ps         +12.7 ps
flat, setup SS and hold FF                                           +29.5, +4.5     +9.8, +3.9
power on the workload, TT            9.36 mW         10.15 mW        174.11 mW       184.06 mW
cell area (``cell_area_um2``)        3,084.52 um2    3,146.68 um2    8,249.76 um2    8,462.71 um2
site time, site energy                                               10.92 ns, 1.901 nJ  10.24 ns, 1.885 nJ
hold repair cells                    79              141             609             614
static IR drop                       0.29%           0.32%           0.86%           0.61%
===================================  ==============  ==============  ==============  ==============

The engine's 1.4 column is level ``engine_eco2``'s. The goals of ``signoff/engine.toml`` passed: the locked
throughput goal (12.292 cycles a site with three multipliers, 36.88 against 39.6), a site in 10.24 ns against
10.38, 1.885 nJ a site against 1.958, alternating selections 0.00 cycles a run, workload power under 209.8 mW and
cell area under 8,662.2 um2. The tile's cell area is under its goal of 3,238.7 um2 and its die of 5,715.4 um2
under the locked 5,800 um2.

Worst paths
-----------

Release 1.4's layout at 833 ps, flat timing at SS in func mode, before any change::

    -26.5  u_sum.capture_part[3][1][0] -> u_sum.half_sum[0][1][25]
    -24.2  u_tile_0/u_sequencer.cycle[1] -> u_tile_0/u_multiplier.lane[2].u_lane.real_sum_q[14]
           (the same in every tile)

Release 2.0, sign-off and flat timing::

    +8.1   scan_in[14] -> u_tile_7/scan_in[0], func SS, sign-off (a scan input timed with the fabric ports'
           500 ps budget)
    +9.8   scan_in[14] -> u_tile_7/u_reconstruct.res_data[19], func SS, flat
    +27.0  u_tile_6/u_sequencer.operand_high[2] -> u_tile_6/u_multiplier.lane[1].u_lane.imag_sum_q[26], flat
    +3.9   u_ingress_fifo.write_pointer[0] -> u_ingress_fifo.g_lane[3].u_regfile.u_macro/waddr_in[0], hold FF

The flat split of every path into a tile's inputs at SS gives these hub shares and slacks, all within the tile
port budgets:

============================  ===============  ===============  ==========  ========
Port and launch               Hub share        Tile share       Budget      Slack
============================  ===============  ===============  ==========  ========
``spin_data``, bank selects   558.3 ps         129.2 ps         615 ps      +89.7 ps
``spin_data``, low beat       510.2 ps         129.3 ps         615 ps      +139.0 ps
``spin_data``, high beat      484.8 ps         131.9 ps         615 ps      +159.1 ps
``spin_*`` controls           295.0 ps         112.4 ps         615 ps      +344.8 ps
``link_*``                    376.5 ps         114.7 ps         578 ps      +253.3 ps
``cfg_dir``                   427.8 ps         112.5 ps         578 ps      +214.7 ps
``rst_n``                     151.1 ps         104.8 ps         578 ps      +499.7 ps
``stall``                     160.1 ps         234.3 ps         300 ps      +241.6 ps
``site_start``                138.5 ps         237.3 ps         300 ps      +264.3 ps
============================  ===============  ===============  ==========  ========

Hand-off
--------

``make handoff handoff-readback`` ran on the release build in 842 s and passed. Both levels are handed off from
their own builds and sign-off runs, the engine from level ``engine`` again, with 18 files a level and the
release commit in each manifest. The LEFs and GDS files read back equal, the read-back's cuts failed as they must
(the mismatched GDS pair on its four checks, the shift SDC without its 40 ``set_logic_dc`` lines on its clock
gates), and the engine's netlist with its SPEF reads back equal to sign-off within 0.001 ps in both modes
(excerpt of ``build/handoff/readback/port_slacks.txt``)::

    Mode   Ports   Check     Sign-off  Liberty   Netlist and SPEF  Liberty - sign-off  Netlist - sign-off
    func   in_*    hold FF   9.811     8.352     9.811             -1.459              0.000
    func   done    setup SS  236.874   231.628   236.874           -5.246              0.000
    func   scan_*  setup SS  8.060     11.374    8.060             3.314               0.000
    shift  scan_*  setup SS  6675.061  6678.375  6675.062          3.314               0.001
    shift  scan_*  hold FF   10.170    11.543    10.170            1.373               0.000

The same targets gave the same table on the record build. ``make integration-figures`` ran on the record build,
whose layouts the release run rebuilt byte for byte, and the integration notes quote it.

Not done or not checked
-----------------------

- The size report's goal of fewer placed cells than release 1.0's 213,192 is missed: the whole engine places
  216,489. The area goals hold.
- The engine's worst setup end, +8.1 ps, is a scan input in func mode. The register-to-register ends are at
  +27 ps or more in the flat timing.
- No placement rule holds the bank data and hold registers or the stall replicas; the flat split above is what
  shows their paths.
