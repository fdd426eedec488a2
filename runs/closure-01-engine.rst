Closure of the engine
=====================

``make signoff THREADS=8`` ran on a clean checkout of commit 1b46da5 with an empty build folder, the tile first,
then the engine on the tile's views, each with the release bars, then the project's own checks. The engine's
layout came out byte for byte the same as that of its run on ef05b00. The verdict::

    SIGNOFF PASS engine: 31 passed; not applicable: frozen, antenna, faults

==============================  ==============================  ======================================
Figure                          Specification                   Result
==============================  ==============================  ======================================
setup, func SS                  889 ps, 27 ps uncertainty       +39.8 ps
hold, func FF / SS              8 ps uncertainty                +6.8 ps / +24.5 ps
setup, shift SS                 10 ns                           +739.9 ps (FIFO pointer max-delays)
flat timing, func and shift     tile budgets across levels      setup +30.4 ps SS, hold +6.8 ps FF
bounding box of the L           at most 137,700 um2 (goal)      381.46 x 360.72 um, 137,598.8 um2
static drop                     1.5% of the 2% per rail         0.94% VDD, 1.06% VSS
power on the workload (TT)                                      220.8 mW, tiles and memories included
hub cells                       about 19,000 (estimate)         42,203 synthesized, 54,384 placed
whole engine                    about 235,000 placed            213,192 placed (8 x 19,851 + 54,384)
==============================  ==============================  ======================================

Worst paths
-----------

From the sign-off run's timing reports, through ``scripts/path_digest.py``. The engine times each tile by its
Liberty view, so these are hub paths and paths to and from the tiles' pins.

=====  =====  ====================================  ========================================  ========  ==========================
Mode   Check  From                                  To                                        Slack     Where the delay goes
=====  =====  ====================================  ========================================  ========  ==========================
func   setup  ``u_ingress_feeder.cfg_twist[0]``     ``u_twist.product[3][22]``                +39.8 ps  781 ps in 28 stages of the
                                                                                                        twist multiply (full adders
                                                                                                        and majority gates)
func   setup  ``u_ingress_feeder.cfg_twist[9]``     ``u_twist.product[3][37]``                +44.3 ps  777 ps in 24 stages
func   setup  ``u_ingress_feeder.cfg_twist[1]``     ``u_twist.product[0][36]``                +44.4 ps  783 ps in 24 stages
func   hold   ``u_crossbar.hold_register[259]``     ``u_gather_control.spinor_address[60]``   +6.8 ps   31.6 ps, scan hop
func   hold   ``u_crossbar.hold_register[387]``     ``u_crossbar.hold_register[414]``         +7.6 ps   30.5 ps, scan hop
func   hold   ``u_link_feeder.element[1202]``       ``u_link_feeder.element[1170]``           +7.6 ps   31.6 ps, scan hop
shift  setup  ``u_ingress_fifo.read_gray[3]``       ``u_read_gray_sync.stage1[3]``            +739.9    126 ps against the 889 ps
                                                                                              ps        max-delay of the crossing
shift  setup  ``u_ingress_fifo.read_gray[2]``       ``u_read_gray_sync.stage1[2]``            +742.6    the same
                                                                                              ps
shift  setup  ``u_ingress_fifo.read_gray[1]``       ``u_read_gray_sync.stage1[1]``            +742.7    the same
                                                                                              ps
=====  =====  ====================================  ========================================  ========  ==========================

In shift mode the three worst hold paths are the same scan hops as in func mode (+6.8, +7.6 and +7.6 ps at FF):
the clock tree is the same and shift changes only the clocks' periods. The twist multiply is the tightest
functional path, as in the earlier runs. Across the hierarchy (``runs/flat-02-timer.rst``) the worst setup path
lies inside ``u_tile_7``'s multiplier (+30.4 ps) and the worst hold path is the hub's first one above.

Clock, drop and hold buffers
----------------------------

At SS ``clk_core`` reaches the hub registers at 441 to 474 ps (mean 461 ps), the memories at 450 to 472 ps and
the tile registers at 444 to 458 ps, the engine's tree feeding each tile's ``clk`` pin 166 to 172 ps ahead for the
tile's own tree (the flow's clock balance report at route). The sign-off run reads a clock latency of 431 ps,
27.6 ps of skew at the registers and a worst clock slew of 25.6 ps. ``clk_fab`` reaches its 355 registers at 139
to 144 ps.

The worst static drop is 6.55 mV (0.94%) on VDD at the register file ``u_ingress_fifo.g_lane[2]`` (133.8, 21.3
um) and 7.40 mV (1.06%) on VSS at ``u_ingress_fifo.g_lane[3]`` (163.6, 20.9 um), at the south end of the hub,
where the register files and feeders draw the densest current.

Layout added 2,690 hold buffers, 7,923 timing repair buffers, 551 clock buffers, 806 port and memory input buffers
and 311 slew, load and length repair cells to the 42,203 synthesized cells (``make size-report``). Of the hold
buffers, 1,186 sit within 15 um of a spinor or link bank, 891 within 15 um of a FIFO register file, 331 within
15 um of a tile and 282 elsewhere. The ingress data reach the register files without a register from the
ports' input buffers.

Not run, or estimates
---------------------

- The SRAM and register-file views are typical only, derated by 10% each way in the constraints. Every path to
  or from a memory pin, the memories' power (3.0 and 1.5 mW each, from the requirements) and so the drop are
  estimates.
- Power and drop are at TT, the sign-off command's power corner.
- The tiles' Liberty views are written on the flow's own parasitics, which hold about 13% more capacitance than
  the sign-off extraction; at the engine's ports this leaves the views 1.2 ps optimistic for hold
  (``runs/handoff-01-readback.rst``). The flat timing, on the sign-off parasitics, covers the tile edges.
- The sign-off mutants check keeps one surviving mutant (survivor 10, a crossbar valid bit of one bank and tile),
  argued in the bench record.
