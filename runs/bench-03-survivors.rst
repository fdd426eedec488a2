Survivors of the release 1.4 mutant draws
=========================================

The 1.4 draw at the ECO level, which kept every unit but the top and the ingress feeder, left two survivors in the
feeder. The draw on the ingress FIFO's own design (``make ingress-mutants``) left two that change only power::

    27 (all): rtl/engine/dsl_ingress_feeder.sv:145: 'row_count != 9'd0' stuck at 1 in 'end else if (load_start)
        begin', in the logic of u_ingress_feeder.loading
    101 (control): rtl/engine/dsl_ingress_feeder.sv:79: u_ingress_feeder.hold stuck at 0 in '~hold', in the
        logic of u_ingress_feeder.run_valid
    17 (all): rtl/common/dsl_regfile_128x64.sv:35: g_lane[0].u_regfile.read_enable stuck at 1 at pin ren_in of
        g_lane[2].u_regfile.u_macro
    25 (all): rtl/common/dsl_clock_gate.sv:9: g_stage[0].u_gate.enable stuck at 1 at pin ENA of
        g_stage[3].u_gate.u_cell

Nothing in the RTL changed. The engine gets a second bench, ``tb/dsl_engine_cases_tb.sv``, which sign-off counts in
coverage and mutants as an ``[[extra_bench]]`` and ``make engine-cases`` runs in the simulator. Each fault is a
patch in ``tests/cases``, and ``make engine-cases-cut`` and ``make ingress-enables-cut`` require its run to end in
BENCH FAIL on a named line.

Loads of no rows
----------------

Survivor 27 makes a load with a row count of 0 take the next beat as its payload. The specification allowed
counts of 1 to 256 only, so no test sent one. It now defines the case as the feeder already handles it (Packets,
Loads of no rows): the header alone, no row written, and the same wait behind earlier runs as any load.
``test=zero_rows`` follows such loads with runs, configurations, loads of rows into the rows that the run reads,
further loads of no rows and a header of another type, all checked against the model, with and without
back-pressure. Behind a run the first word of the next run left 40.5 core cycles after the last word of the
first, against 3.0 back to back. With the fault the run header becomes a row of the bank::

    ERROR at 6544.465 ns: zero_rows: a run behind a spinor load of no rows: timeout with 48 words and 1 runs still
    expected, 0 beats unsent

Runs offered during a reset
---------------------------

Survivor 101 lets the walker take a run that the feeder holds when a reset request rises. The core reset follows
four cycles later and clears the walker before any word or ``done`` leaves. A fabric reset request also resets
the core, so with resets of the specified length every hold is followed by a core reset, and the fault changes
nothing at the ports. ``test=reset_run`` accepts a run header and asserts a core, fabric or double reset of the
shortest length at steps of a quarter core cycle over 16 ns after it, which covers the header's crossing and its
pop (240 trials at 0.833 ns). The run must be lost with no word and no ``done``, ``in_ready`` must stay low, and a
run header offered from the closing edge must be taken at the first edge after the ports reopen and run with the
configuration that the reset leaves. In 14 of 225 trials at 0.889 ns the request rose in the cycle in which the
feeder held the run, and ``in_ready``, ``out_valid``, ``out_data`` and ``done`` with the fault equalled the
design's at every edge of their clocks. Only
the run checker that the project's runs bind in the gather sees it::

    ERROR at 9829.229 ns: dsl_engine_cases_tb.dut.u_gather.u_runs: the gather took a run while the core was held

Read and stage enables of the ingress FIFO
------------------------------------------

Survivors 17 and 25 clock the register files' read port or the stage flops in cycles in which no word moves.
The row checker now holds the read enable at the macro's pin and at the read clock gate's pin to the read
address, which must step on by one at exactly the enabled edges. A new checker, ``tb/dsl_ingress_fifo_gates.sv``,
is bound to each stage clock-gate wrapper and holds the enable at the cell's pin to the register files' write
enable in the next cycle. ``make ingress-bench`` runs both, and the three faulty copies fail ``test=full``::

    ERROR at 46.673 ns: dsl_ingress_fifo_tb.dut.g_lane[0].u_regfile.u_rows: macro read enable 1 at an edge that
    moved no word, read address 0
    ERROR at 45.820 ns: dsl_ingress_fifo_tb.dut.g_stage[3].u_gate.u_gates: stage clock gate enable 1 in a cycle
    that pushed no beat

Results
-------

The engine row is ``signoff/engine.toml`` with ``--only design,bench,coverage,mutants``, the FIFO row
``make ingress-mutants``, and the engine's before column the last landing's run. The feeder draw applies the 1.4
ECO level's ``[[mutants.keep]]`` list to ``signoff/engine.toml`` in a configuration outside the repository, and
gave the same mutants before and after (``--only mutants``, ``-j 4``).

============================  ===============================  ===============================
Draw or cut                   Before                           After
============================  ===============================  ===============================
engine                        29 of 30, control 20 of 20       29 of 30, control 20 of 20
feeder draw                   29 of 30 (27), 19 of 20 (101)    30 of 30, 19 of 20 (101)
ingress FIFO                  28 of 30 (17, 25), 20 of 20      28 of 30 (17, 25), 20 of 20
``make engine-cases-cut``     none                             4 of 4 fail on their lines
``make ingress-enables-cut``  none                             3 of 3 fail on their lines
============================  ===============================  ===============================

In the feeder draw the verdict of 27 became ``caught,dsl_engine_cases_tb.test=zero_rows``. The engine's own draw
holds neither feeder survivor, and its one survivor is survivor 10 of the first mutant record. Lines and branches
stay at 99.6%.

What failed or went unchecked
-----------------------------

- Survivor 101 stays a survivor in every sign-off draw that holds it, and 17 and 25 in the FIFO's draw, because
  sign-off's benches may not look inside the design. They are listed misses, caught only by the checkers bound in
  the project's runs. A hold without a core reset would need a reset pulse shorter than one core cycle that a
  fabric synchronizer samples and the core synchronizers miss, which the specification excludes.
- Sign-off's bench check runs the design's own bench only, so the cases bench is seen to pass in Verilator in the
  coverage and mutant checks and in the simulator by ``make engine-cases``. No gate-level run of it was made.
- The bound of 20 core cycles for a run behind a load comes from the gather, slot and twist stages alone. The new
  pipeline stages of release 2.0 only lengthen that path.
- ``make ci`` as a whole was not run. The new targets, ``make ingress-bench``, ``make ingress-bench-cut`` and
  ``make ingress-mutants`` were. The engine's function checks took 7 min 0 s at ``-j 4``, of which mutants 419 s
  and coverage 93 s. A pass of the cases bench's three runs takes about 3.5 s in Verilator, and the three new
  targets take about 18 s.
