Equivalence of the twist products
=================================

The RTL check of the engine's sign-off run on the release 1.0 build of 833007b passed, but not as a full proof.
Its next-state comparison left 339 registers to random simulation::

    pass  registers  9027 of 9366 registers' next states proved equal to the RTL
    pass  random     0 differences from the RTL in 64 random runs of 20000 cycles
    note  not a full proof: 339 of 31717 compare points rest on 20000 random cycles
          (u_twist.product[0][10], u_twist.product[0][11], u_twist.product[0][12] and 336 more)

The 339 registers are the products of the twist unit, bits 4 to 42 of each of the four parts (156), and the
half sums of the sum across tiles, 93 bits of ``u_sum.half_sum[0]`` and 90 of ``u_sum.half_sum[1]``. All of
them are outputs of wide multipliers and adders, which the sign-off's own solver does not decide. Its equiv
check, final netlist against synthesized netlist, proved 9366 of 9366 registers in the same run.

Engine proof
------------

We ran ``make equivalence-engine THREADS=4`` on a copy of the release 1.0 build of 833007b, with
``-o BUILD/engine/global_place.stamp``. The stamps hash the paths of their inputs as well as their contents, so
in a copied build folder the floorplan and global placement would otherwise have run again. The netlist that
was proved is the release's global-placement netlist, byte for byte. We then ran the same job on the release's
final netlist.

The job compares the engine's outputs and every input pin of the 26 black boxes (tiles, SRAMs and register
files). Registers are not paired one to one. The check is sequential, and every behavior of the netlist from
any power-up state must be one of the RTL's from some power-up state. The synthesis stages guide the search.
The checker's certificate was accepted by its independent proof checker.

===========================  =====================  =====================
release 1.0 build            global placement       final netlist
===========================  =====================  =====================
result                       equivalent, exit 0     equivalent, exit 0
outputs compared             131 of 131             131 of 131
macro input pins compared    3488 of 3488           3488 of 3488
registers (RTL, netlist)     9366, 9366 (free)      9366, 9366 (free)
undecided or simulated       none                   none
run time                     6.0 s (6.6 s make)     6.5 s
peak memory                  1.08 GB                1.11 GB
===========================  =====================  =====================

The proof holds with ``scan_en`` at 0, and with the guard against new pulses on clocks and resets turned off,
because the two clocks are unrelated. Glitches and crossings are left to the crossing checks of sign-off. The
scan outputs are not compared.

The twist products and the half sums are not compare points of this proof, so it does not prove their next
states register by register. It does prove everything that they drive: the twist products are seen only at the
write data of the egress FIFOs, and the half sums only through the twist unit. To see that a fault in
a product is caught, one XOR gate of the multiplier, whose fanout reaches only ``u_twist.product[0][21]`` to
``[42]``, was made an XNOR in a copy of the global-placement netlist. The job failed (exit 1, 43 s) at
``u_egress_fifo.g_lane[0].u_regfile.u_macro.wdata_in[2]``.

Twist unit alone
----------------

``rtl/engine/dsl_twist.sv`` was synthesized on its own by the project's synthesis script, with a constraint
file of one clock at 889 ps on ``clk`` and zero port delays (6,476 cells, 627 registers). It was proved against
its RTL with the engine's job keys, less the scan constant and the second clock.

=======================  ==================  =========================================================
twist unit               run time            result
=======================  ==================  =========================================================
registers free           3.7 s               equivalent, exit 0, 65 of 65 outputs
registers paired         12.0 s              no answer, exit 2, 144 next states undecided
one gate changed         8.6 s               not equivalent, exit 1, at ``twist_data[0]``
=======================  ==================  =========================================================

With registers paired the stage hints left points open, and 144 next states stayed undecided, among them bits 7
to 10 of ``product[3]`` (798 to 1,468 gates over 19 to 26 inputs). A register-by-register proof of the
multiplier bits is therefore not reached by this checker either. The paired job on the whole engine gave no
answer as well (exit 2, 35 s), because 16,384 registers found no partner. The changed gate in the unit's netlist
is an AND made an OR in the cone of ``product[0][20]``.

Release 1.1
-----------

``make equivalence-engine`` on the release 1.1 build (commit 8c06460, the layouts of the release run) gave the
same result in 8.8 s: equivalent, exit 0, with all 3,691 compare points compared and no difference. They are
the 131 outputs, the 3,488 memory and tile input pins, and the pins of the 24 memory clock gates, which are
compared as boxes too. The sign-off RTL check of the 1.1 recording run left 336 of 31,741 compare points to
random simulation (9,054 of 9,390 next states proved), the same twist products and half sums.

Outcome
-------

* Every output and macro input pin of the engine is proved equal to the RTL in both the global-placement and
  the final netlist of the release 1.0 build of 833007b. Nothing is undecided or rests on simulation there.
* The 339 registers that the sign-off RTL check left to random simulation are proved through their effect at
  those points, and the twist unit alone closes the same way. Proved register by register, they stay open in
  both checkers.
* Not run: a proof of the sum unit alone, the sign-off RTL check itself, and any check of glitches or
  crossings beyond the sign-off's crossing checks.
