Closure of the tile
===================

``make signoff THREADS=8`` ran on a clean checkout of commit 1b46da5 with an empty build folder. Every stage ran
from the committed files, and the sign-off command ran with the release bars. The layouts came out byte for byte
the same as those of the engine run on ef05b00 and of a run at THREADS=8 on 541c04f, so the layout has not
changed since the tile's run on 3840c50. The verdict::

    SIGNOFF PASS tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

=============================  ==============================  ===================================
Figure                         Specification                   Result
=============================  ==============================  ===================================
setup, func SS                 889 ps, 27 ps uncertainty       +12.3 ps
hold, func FF / SS             8 ps uncertainty                +9.6 ps / +27.4 ps
setup, shift SS                10 ns                           +6,801.5 ps
die                            at most 5,600 um2 (goal)        74.79 x 74.79 um, 5,593.5 um2
utilization                    60%                             59.9% routed
static drop                    0.5% of the 2% per rail         0.24% VDD, 0.26% VSS
power on the workload (TT)                                     9.29 mW
cells                          about 27,000 (estimate)         18,028 synthesized, 19,851 placed
clock latency / skew (SS)                                      169 ps mean at the registers, 9.2 ps
=============================  ==============================  ===================================

Worst paths
-----------

From the sign-off run's timing reports, through ``scripts/path_digest.py``. The slow paths all start at the
``rst_n`` input, whose budget is 65% of the period (578 ps from the reference register's clock), and go through
its buffer tree to the projector and the clock gates.

====  =====  ======================  ========================================  =========  ======================
Mode  Check  From                    To                                        Slack      Where the delay goes
====  =====  ======================  ========================================  =========  ======================
func  setup  ``rst_n``               ``u_projector.spin_valid_q``              +12.3 ps   218.6 ps in 13 buffers
                                                                                          and gates
func  setup  ``rst_n``               ``u_sequencer.u_gate_product`` (ICG)      +13.9 ps   62.5 ps in 5 stages
func  setup  ``rst_n``               ``u_sequencer.u_gate_chain`` (ICG)        +18.2 ps   58.3 ps in 5 stages
func  hold   ``u_reconstruct``       ``u_reconstruct.res_data[24]``            +9.6 ps    31.2 ps, scan hop
             ``...entry[26]``
func  hold   ``u_multiplier.lane[0]  ``...chain_imag[0][4]``                   +10.0 ps   29.0 ps, scan hop
             ...chain_imag[0][3]``
func  hold   ``u_multiplier          ``u_multiplier.link_column[79]``          +10.0 ps   25.5 ps, scan hop
             .link_column[66]``
====  =====  ======================  ========================================  =========  ======================

In shift mode the three worst setup paths are the two scan outputs and a scan input (+6,801.5, +6,812.9 and
+6,822.0 ps), and the worst hold paths are the same three scan hops as in func mode. A scan hop is a flop's QN
straight into the next flop's scan input, 25 to 31 ps at FF against a hold requirement of about 8 ps plus skew.

Clock, drop and hold buffers
----------------------------

The tree reaches the registers in 169 ps at SS (mean), with 9.2 ps of skew and a worst clock slew of 23.2 ps.
The worst static drop is 1.68 mV on VDD at ``clkbuf_leaf_27_clk`` (31.8, 53.2 um) and 1.83 mV on VSS at
``rebuffer145`` (30.5, 42.1 um), both in the middle of the tile, away from its M6 supply pins.

Layout added 1,078 hold buffers, 543 timing repair buffers, 141 clock buffers and gates and 215 port buffers to the
18,028 synthesized cells (``make size-report``). The tile has no macro, so the hold buffers sit among the logic.
Their last buffers drive 745 scan inputs, 121 flop data inputs and 8 gates.

Not run, or estimates
---------------------

- The tile has no memory, so none of its figures rests on a typical-only view. Power and drop are at TT, the
  sign-off command's power corner.
- The sign-off mutants check keeps one surviving control mutant (survivor 107: the sequencer's reset forced
  off in the enable of the gate in front of data-only chain registers), argued in the bench record.
- Hold inside the tile was also read in the engine's flat timing (tightest tile edge +18.4 ps at FF).
