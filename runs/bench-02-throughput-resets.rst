Stall causes and reset sweeps in the testbench
==============================================

The workload run printed only ``site_cycles``, and the reset runs covered one clock phase. We added a cycle
model of the gather and stall rules to the model package and a sweep of each reset across the FIFO transfers
to the reset runs. Nothing in the RTL changed. The figures below are from ``signoff run signoff/engine.toml
--only lock,design,bench`` on the bench of commit a50630b, in Verilator.

Stall causes
------------

The bench cannot see inside the engine, so the causes come from the model, and the model is held to the egress
port: the first word of every site after the first must arrive within one ``clk_fab`` period (1.5 core cycles)
of the model's time, because words are seen only on fabric edges. The first site's start is left to the hub by
the specification, so its slot and stalls count as fill.

=========================  ===========  ===========
Figure                     workload     conflict
=========================  ===========  ===========
series_cycles              2359         3243
slot_cycles                2304         1536
conflict_sites             64 of 64     64 of 64
stall_conflict_cycles      0            1642
stall_backpressure_cycles  0            0
stall_link_cycles          0            0
fill_drain_cycles          55           65
worst site against model   0.85 cycles  1.22 cycles
=========================  ===========  ===========

In the project's bank mapping the two tiles of a dimension share a bank on every site, and the 12 reads of the
pair fill the 12-cycle slot, so conflicts cost no stall. The plain mapping puts up to five tiles on a bank. The run
fails when its mapping gives no conflict site, when the parts do not add up, or when the egress FIFO could have
run short of room (at most 27 words were stored or in flight when a site started, against 122).

Reset sweeps
------------

Each trial holds the reset at exactly its minimum length (5.332 ns in func timing, 40 ns in shift timing) and
first stretches one ``clk_fab`` phase to set the offset between the clocks. The assertion, and separately the
release, is moved across the ingress transfer (one fabric cycle before the tracked beat's push to four core
cycles after it) and the egress transfer (four fabric cycles before the tracked word's pop to a quarter core
cycle after), in steps of 0.216 ns (func) and 2.425 ns (shift). Each trial checks that no transfer completes
while the logic behind a port is in reset, that the configuration and bank contents survive as the specification
says, that no word is duplicated, and the first packet after the reset, which loads new rows whose payload looks
like a load header aimed at a watched site.

====================  =====================  ===================================
Run                   Trials                 Offsets of clk_fab after clk_core
====================  =====================  ===================================
reset_core            408                    0.037, 0.370, 0.704, 1.037 ns
reset_fab             408                    the same
reset_both            408                    the same
reset_both, seed 3    408                    0.204, 0.537, 0.870, 1.203 ns
reset_shift           984 (328 a reset)      0.37, 2.87, 5.37, 7.87 ns
====================  =====================  ===================================

Every trial passed. The ports reopened 7 to 8 fabric edges after a release (9 to 10 in shift timing). Planted
bench faults (a dropped ``in_first``, a payload beat taken as a header, no settle time, a mapping without
conflicts) each failed the run.

Times
-----

The twelve runs take 9.8 to 10.6 s of Verilator time, against 5.1 to 6.0 s before. ``--only
lock,design,bench,coverage,mutants`` took 6 min 38 s at the engine (mutants 96.7%, control mutants 100%, line
coverage 99.6%, branch 99.5%) and 2 min 19 s at the tile. Gate-level runs of the new bench were left to the
sign-off run.

Weaknesses
----------

- Link and back-pressure stalls are shown as zero because the model without them matches the port on every site.
  A link stall of under one cycle in total would stay inside the port tolerance.
- Two readings of the arbitration timing (grant on the read edge or the edge after, row complete at grant + 5 or
  + 6) give the same port timing on both runs, so the breakdown does not tell them apart.
- Between checking runs the bench assumes a load is written 16 core cycles after its last beat, which the
  specification does not state. With 3 cycles the shift run failed and with 8 it passed.
- The transfer windows assume the synchronizer depths of the specification, since the ingress pop and the egress
  push are not visible at the ports.
- The reset is exactly four fabric and six core periods long (less 2 ps), so releases land on the same clock
  phases as assertions. Every reset clears both FIFOs, so the release sweep checks the first transfer after the
  ports reopen at each phase.
- ``test=random`` draws different stimulus in Verilator and the simulator the Makefile uses (56 against 66 runs),
  with the earlier bench as well, probably because several random draws in one argument list are evaluated in
  an order that the language leaves open.
