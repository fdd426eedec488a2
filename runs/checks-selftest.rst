Own checks on bad inputs
========================

Each of the project's checks was run once on a bad input from ``tests/cases`` and failed as it should. The lines
below are the verdicts as printed.

::

    FAIL vt_share: SLVT 66.7% of 6 cells in vt_heavy (limit 32%); LVT 1, RVT 1, SLVT 4; left out 4 fill, tap and decap, 1 fakeregfile_128x64
    FAIL vt_share: tests/cases/vt_share_unreadable.v: cannot read instance of INVx2_ASAP7_75t_SL (no instance name)
    FAIL utilization: 54.2% (cells 1.9 um2 with 0.0 um2 of taps, core 3.5 um2; band 55 to 65%)
    FAIL channels: widest 11.880 um (u_tile_2 | u_tile_3, horizontal) of 2 channels, limit 10 um
    FAIL channels: tests/cases/floorplan_engine_faults.def: no LEF gives the size of dsl_tile
    FAIL floorplan tile: pins, utilization, chains (3 of 6 items)
      FAIL  pins: 8 signal pins; 8 * on the east edge; 1 misplaced: q_out off the east edge
      FAIL  chains: 1 chains from 2 scan inputs, 2 flops each, clocks clk; 3 faults
    FAIL floorplan engine (tests/cases/floorplan_engine_faults.def)
      FAIL  layers: 1 pins above M7: spare_out on M8
      FAIL  orientation: u_tile_1 in R180, R0 wanted, u_fifo in MX
      FAIL  notch: 3 inside it: cell u_stray_tap, wire of VDD, wire of out_data[0]
      FAIL  keep-outs: 1 inside: u_hub_buffer by u_fifo
      FAIL  chains: scan_in[1] mixes clk_core and clk_fab, scan_in[2] ends on synchronizer stage u_ready_sync.stage1

The scan shift simulation failed on a tile netlist with one flop's scan input tied low, and the flat timing
script failed on a missing parasitics file. The flow's CI path failed once on a constraint that matched nothing
and once on an output without a delay.

The reports and scripts added at closure were also run on bad inputs. The unit report stopped when its input's
design total did not match the units (a report with the total raised by one) and on a missing file. The path
digest stopped on a report without a complete path (``/dev/null``). The hand-off stopped on a sign-off folder
without ``parasitics/FF.spef`` and on a report whose verdict was changed to OPEN, as its run record shows. The
integration figures stopped on an empty sign-off folder (``FAIL integration figures: cannot read
.../power/instances.tsv``).

The reports added for release 1.1 were run on bad inputs too. The power breakdown stopped on a tile power table
cut off mid-line (``instances.tsv line 24978: 3 fields, the header has 6``) and on a ``macro_mw`` changed to
2.0 (``the rows give 208.813 mW against power_mw 220.813 mW, more than 0.1 mW apart``). The added-cells report
stopped when only the LVT cell LEF was given (``no size for cell ICGx1_ASAP7_75t_R``). The hold causes stopped on
a sign-off folder without ``parasitics/FF.spef``. The size goals failed all five goals on the release 1.0
layouts, as they should::

    FAIL whole engine placed cells 213192 against 213192
    FAIL tile hold buffers 1078 against 539
    FAIL tile hold buffer area um2 87.95 against 43.97
    FAIL hub hold buffers 2690 against 1345
    FAIL hub hold buffer area um2 198.68 against 99.34

The spare cell check of release 1.3 failed on ``tests/cases/spares_incomplete.def``, a cluster without its XNOR
whose buffer output drives a net, and on a copy of the engine's final DEF without cluster ``channel0``
(``make spares-cut``)::

    FAIL spares tile: clusters, share, distance; 13 spare cells in 1 clusters, 86.67% of 15 placed cells
      FAIL  clusters: 0 of 1 clusters complete, a mix of 14 cells (LVT 13); incomplete: c00 (no xnor; buf output on n_near)
    FAIL spares engine: distance, channels; 588 spare cells in 42 clusters, 1.09% of 53873 placed cells
      FAIL  distance: worst 43.90 um from u_ingress_feeder.upper_data\[26\]$_DFFE_PP_ at (122.98, 88.43) to cluster c14 at (127.53, 44.76), over 53285 logic cells, limit 30 um centre to centre
      FAIL  channels: 6 channels, clusters at mid-height offsets channel1 +0.06, channel2 +0.04, channel3 +0.06, channel4 +0.02, channel5 +0.06 um; channel (111.33, 45.36) to (132.19, 129.36) holds 0 clusters

It also stopped on a missing DEF and when no LEF was given.

For the metal-only ECO of release 1.4 the spare cell check takes the list of used spares. We ran it on a copy of
the release 1.3 engine DEF in which the 11 cells of ``tests/cases/spares_used_sample.json`` are wired as listed
(``make spares-sample``), where it passed with c09, c27 and channel0 in use and a reach of 45.13 um to the free
clusters, which is reported and not judged. In the cut copy the D pin of ``spare_c09_flop_0`` is back on its tie
net and the A pin of ``spare_c09_buf``, a free cell, is open. The check failed on both::

    FAIL spares engine_eco2: clusters, used; 516 spare cells in 43 clusters, 0.96% of 53743 placed cells
      FAIL  clusters: 40 of 43 clusters complete, 2 in use (c27 channel0), a mix of 12 cells (LVT 516); incomplete: c09 (buf A not tied)
      FAIL  used: 11 cells of 3 clusters (c09 c27 channel0) listed in spares_used_sample.json; 1 not as listed: spare_c09_flop_0 D on spare_c09_low, listed sample_c09_next

With a list that gave one cell another type, one another cluster, one an output pin left out, one a pin that the
cell does not have and one a cell missing from the layout, it failed on all five. It stopped on a list that was not
JSON, named a cell twice, had an unknown field or no cells, or belonged to a tile level. The check also failed on
``tests/cases/spares_tie_shared.def``, a complete cluster whose tie net also drives a logic input::

    FAIL spares tile: clusters, share, distance; 12 spare cells in 1 clusters, 85.71% of 14 placed cells
      FAIL  clusters: 0 of 1 clusters complete, a mix of 12 cells (LVT 12); incomplete: c00 (tie net spare_c00_low reaches u_logic_near)
