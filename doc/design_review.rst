Design review
=============

The plan was reviewed twice before design work, by readers who had only the requirements and the plan. Each
finding below gives the failing case, its severity, the fix that the specification now carries, and the test or
run that covers it. The R rows come from the first round and the S rows from the second. The T rows are
findings on the built design at closure.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A plain bank index puts one x neighbor and both t neighbors in the site's own bank, so that bank serves
       three tiles (18 reads in an 18-cycle site at k = 2), and some shapes put five tiles on one bank.
     - high
     - Bank function with a shape-dependent dimension order and padded strides (Data layout). Every legal shape
       and parity has at most two tiles on a bank, and at most 252 rows a bank.
     - bench ``test=workload`` (``site_cycles``), ``test=config`` (bank use for all 11 shapes), ``test=conflict``
   * - R2
     - The high beat went through a hub-edge crossbar register and reached the tile at edge 5, over the
       4-cycle gather bound, and the stall look-ahead released the tiles one cycle early.
     - high
     - No crossbar register. The 16-to-1 select drives the tile input register directly, low beat at edge 3 and
       high beat at edge 4 from the hold register. The tile's input budget is 65% of the period.
     - RTL assertion on every beat in the gather; placed timing of the select-to-tile path
   * - R3
     - Bank X's high beat and bank Y's next low beat for the same tile land in one cycle and one beat is lost.
     - high
     - Each tile receives at most one row grant in any two consecutive cycles, in row order.
     - RTL assertion that no tile receives two beats in one cycle; ``test=conflict``
   * - R4
     - A stall holds the result register while ``res_valid`` stays high, so the sum adds a beat again in every
       stalled cycle and the egress pairing shifts.
     - high
     - ``res_valid`` comes from a register on the free clock loaded with valid and enable, so each beat is valid
       for one cycle. The write sides of the ring and the link buffer do not stop.
     - RTL assertions in the tile's sequencer that each result beat follows an enabled edge of the emit cycles
       and differs from the beat before, and at the engine that no beat follows a stalled edge;
       ``test=backpressure`` (300 cycles from each beat of a site); ``make tile-checks-cut``
   * - R5
     - Each reset reached only its own domain, so a fabric reset alone left a stale read pointer, and a core
       reset left ``in_ready`` high with the parser in reset.
     - high
     - Either reset clears both sides of every FIFO through synchronizers into both clocks. The ports stay
       closed until both sides have left reset. Minimum reset lengths are specified.
     - ``test=reset_core``, ``test=reset_fab``, ``test=reset_both``
   * - R6
     - The kit's SRAM model ORs each write into the old word, so a reload reads old OR new.
     - high
     - The project's own models of both macros, named to the sign-off.
     - ``test=reload`` (rows rewritten with bits cleared)
   * - R7
     - A synchronous reset does not reach registers behind a closed clock gate.
     - medium
     - The reset forces every clock-gate enable on.
     - reset during a back-pressure stall in the reset runs; the four-state reset simulation
   * - R8
     - The hub band could not hold the link banks beside the spinor cluster.
     - high
     - The link banks form one row north of the spinor cluster, pins on the same channels.
     - engine floorplan script and first placement
   * - R9
     - A 76 um tile is too full once the tree, scan and repair are added, and 81 um tiles overflow the
       outline.
     - medium
     - Tiles of about 82 x 82 um and an L of about 395 x 360 um. Utilization is measured on the routed tile.
     - utilization check on the placed and routed tile
   * - S1
     - After a core reset in mid-packet, a fabric sender that was not reset offers the next payload beat, and
       the cleared parser takes it for a header.
     - high
     - New input ``in_first`` on the first beat of each packet. After either reset the fabric side accepts and
       drops beats until it sees ``in_first``, ahead of the FIFO.
     - reset runs with a sender that keeps its beat valid through the reset
   * - S2
     - Links had no flow control, so with the egress FIFO full the feeder overwrote the links of the stalled
       site, and a late link did not stall.
     - high
     - Link elements are read in three groups at fixed edges of the slot, may be overwritten only after that
       read, and the stall also waits for the next group.
     - ``test=backpressure``, ``test=conflict``
   * - S3
     - Direction codes are configurable, but a link feeder built from fixed tile pairs sends the wrong link
       after a permutation of codes.
     - high
     - Each tile selects the link stream of its own code. Any permutation is served.
     - ``test=config`` with an x tile and a z tile swapped
   * - S4
     - Nothing selected which parity a run computes.
     - high
     - Output parity bit in the run packet, used by the walker and the row addressing.
     - ``test=workload`` and ``test=config`` run both parities
   * - S5
     - The ports could still accept a transfer after the core logic had entered reset, because the core side's
       synchronizer finished first.
     - high
     - The core logic enters reset four core cycles after its request, after the fabric side has closed both
       ports, and the core side stops all transfers as soon as the request is seen.
     - reset runs checking that no transfer completes while either side is in reset
   * - T1
     - The sustained run must hold to a mapping with neighbor bank conflicts, conflict stalls included, but the
       workload run printed only ``site_cycles``, so nothing showed that its mapping had conflicts or where the
       stall cycles went. The bound was still stated at k = 2.
     - medium
     - The workload and conflict runs count the sites on which two tiles read one bank and split the stall
       cycles by cause against a cycle model of the gather rules. The run fails when its mapping gives no
       conflict or the parts do not add up. The bound is stated at k = 3 (13.2 cycles).
     - ``test=workload``: 64 of 64 sites with a conflict, 0 conflict stall cycles, 55 fill and drain cycles,
       12.29 cycles a site; ``test=conflict``: 1,642 conflict stall cycles
   * - T2
     - The requirements' cell counts are estimates. At the largest sizing parameter the tile has 18,028 cells
       and the hub 42,203, so the plan's sizes did not describe the design.
     - low
     - The specification gives the built sizes, the hub split by unit and the cells that layout adds. Nothing
       is padded or cut.
     - ``make engine-unit-cells`` and ``make size-report`` (Size in the specification)
   * - T3
     - The reset runs covered one clock phase and a few fixed points of a transfer, so the synchronizer
       margins were argued, not simulated.
     - medium
     - No design change. Each reset run moves the reset's assertion and release across every core and fabric
       cycle of an ingress and an egress transfer, in steps under a quarter of the faster clock, at four phase
       offsets, at the minimum reset length.
     - ``test=reset_core``, ``reset_fab``, ``reset_both`` (408 trials each, two seeds for both resets) and
       ``test=reset_shift`` (984 trials in shift timing); every trial passes

Twist selection per run (release 1.2)
-------------------------------------

The change plan for the per-run twist selection was reviewed in the same way before the ECO, against the
requirements, the released specification and the RTL that the change touches. The E rows carry its findings.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - The worst setup paths of 1.0 and 1.1 start at the configured ``a`` and end at the twist products (slack
       +39.8 ps and +33.9 ps, about 28 ps a gate stage). A gate on that operand to force zero for ``hop_only``
       leaves about 6 ps before the detour and the new flop's fanout buffer. The repair would then resize
       multiplier cells, and the 1.1 timing ECO stage unlocks resized cells before legalization, so start cells
       move and the frozen placement check fails.
     - high
     - No gate on either multiplier operand. ``hop_only`` loads zero into the per-run factor register
       ``twist_factor``, which takes the place of the 1.1 factor flops beside the multiplier (Twist selection).
       The ECO's repair resizes a start cell only where the new size fits in place and puts buffers only into
       gaps.
     - sign-off timing of ``engine_eco1`` at SS and FF (setup +35.3 ps SS, hold +5.8 ps FF); the ``[frozen]``
       check with ``placement`` kept
   * - E2
     - A selection popped at a run's last summed beat and read by the twist stage one edge after the product
       edge gives the last beat of run A the sign of the next run B (beat 95 on a 2x2x2x2 block at k = 3, spins
       2 and 3 of row 5).
     - medium
     - Each control travels with its beat. ``negate_twist`` is folded into ``product_negative`` at the product
       edge, and the specification names the stage at which each control acts.
     - ``test=select`` of the patched bench: back-to-back runs alternating all three selections in both
       orders, the last and first beat of every boundary checked bit-exact and proved to differ between
       selections
   * - E3
     - A core reset clears ``a`` to zero, so a default run sent first after it gives the same words under every
       selection, and the reset test cannot fail on a stale selection.
     - medium
     - No design change. After a core reset the test sends a configuration with a nonzero ``a`` and at once a
       default run. The run in the first accepting cycle, with no configuration before it, is kept for the
       fabric reset, which keeps the configuration.
     - ``test=reset_core``, ``reset_fab`` and ``reset_both`` of the patched bench: a core reset followed at
       once by a configuration with a nonzero ``a`` and a default run, and a fabric reset followed by a default
       run in the first accepting cycle, each with hop-only and negated runs queued

Checked with no fault shown: a = -32768 with the sign flipped (``|a X| < 2^41``, ``Y`` within 44 bits), run
lengths of 96, 192 and 384 summed beats against the egress feeder's word counts, configuration packets between
runs, the queue depth against the egress feeder's open runs, back-to-back acceptance more than 20 cycles ahead
of the first summed beat, back-pressure across a run boundary, either reset alone clearing the queue, the header
decode, the 1.1 bench's zeros above bit 4, the cell budget (20 to 40 flops and under 200 gates), and the
unchanged pins and LEF.

Base revision with spare cells (release 1.3)
--------------------------------------------

The change plan of release 1.3 was reviewed in the same way, against the requirements, the released
specification, interface and integration notes, the ingress FIFO and reset RTL, the engine's clock tree scripts
and constraints, and the bench. The B rows carry the findings of the design review of release 1.3.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - B1
     - The plan clocked the fabric memories 50 ps ahead of their registers, as the core memories are. The fabric
       tree is three buffers deep and a memory clock gate with its tap costs about 75 ps at SS (89 ps in the
       routed 1.2), so even a gate hung on the port net clocks its memory at about 96 to 110 ps, against 131 ps
       at the registers in 1.0. The memories are then only 21 to 35 ps early at SS and 7 to 17 ps at FF. About
       300 register-file pins on ``clk_fab`` miss hold by 23 to 33 ps, more than a hold bar of 69 cells plus one
       for each stage flop allows.
     - high
     - The six fabric memory gates hang on the port net by the clock pin, and their arrival against the fabric
       registers is measured and stated. Delay cells at the 304 register-file input pins on ``clk_fab`` repair
       the rest of the hold, each counted by cause. The hub's hold bar is 1.1's 69 plus one for each of those
       pins and one for each of the 257 stage flops, 630 in all, under half of 1.0's 2,690. The fabric register
       latency target is 170 ps at SS, since the stage adds about 257 sinks to a tree of about 355, and the tree
       holds no buffer whose only job is delay (Clocking).
     - sign-off hold at FF in both modes; ``make hold-causes`` (every hold repair cell by cause); the fabric tree
       check in ``make own-checks`` (``scripts/check_clock_tree.py``)
   * - B2
     - With the crossbar channels kept free of clusters, a cell at bank 1's pins at mid-height (131.11, 87.36) is
       37.6 um from the nearest legal cluster place, so the 30 um reach fails at the pin side of every bank.
     - high
     - One cluster in each crossbar channel at the mid-height of each bank row, six in all. Only the macro halos
       and the notch stay free of clusters (Spare cells).
     - the spare cell check on the routed engine, ``make spares-engine``; ``make spares-cut``, which must fail on
       a copy without the cluster of one channel
   * - B3
     - The engine bench, which release 1.3 keeps unchanged, sweeps a reset from one ``clk_fab`` cycle before a
       beat's acceptance to four ``clk_core`` cycles after it (-1.333 to +3.556 ns), where the word reached an
       output slot in 1.2. With the stage the word reaches the slot by +4.889 ns, so a reset in the last 1.333 ns
       of the transfer is never tried, and the bench still passes.
     - medium
     - No design change. The ingress FIFO's own bench repeats the sweep with its reference at the register-file
       write.
     - ``make ingress-bench``, ``test=sweep``
   * - B4
     - ``in_first`` is used at acceptance and never read again, so a staged copy would have no reader and would
       be swept by synthesis or left as a dead flop.
     - low
     - Only ``in_data`` and a valid bit are staged (Ingress FIFO).
     - the synthesized ingress FIFO, whose stage keeps only the data flops and ``stage_valid``; the stage flop
       count (257) in the release 1.3 record

Checked with no fault shown: fullness with the staged beat (a capacity of 128 beats, ``full`` set at the edge that
accepts the 128th), the Gray pointer moving only with the write, the empty side, the clearing of the stage
against the order of the port closing and the reset, the alignment rule and the reopening after a reset, resets
at the minimum length, the stage in shift mode, setup at the ingress pins, the enable of the stage's clock gates,
the cell area headroom (267.9 um2 against about 94 um2 of stage flops, 45 to 75 um2 of spares and the hold cells),
power, the tile's spare reach, the hub's spare count (259 to 1,038 cells for the share band), tile utilization
and the IR drop headroom.

Two-cycle done pulse (release 1.4)
----------------------------------

The change plan of release 1.4, a metal-only ECO on the 1.3 engine, was reviewed in the same way, against the
requirements, the released specification, interface and integration notes, the feeder and done RTL, the spare
cell records and scripts, and the sign-off command's frozen and equivalence checks. The D rows carry the findings
of the design review of ECO 2. Their results come from the release run of 1.4 (Release 1.4 in the run records).

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - D1
     - The spare check counts a cluster complete only when all its inputs are tied and all its outputs open,
       measures the reach to complete clusters alone, and fails on any incomplete cluster. The ECO uses three of
       the hub's clusters, whose reach stood at 28.6 of 30 um, so the check fails on the ECO layout.
     - high
     - On an ECO layout the check judges the cells used against the list that the ECO stage writes, and every
       other spare as still tied and open, and reports the reach to complete clusters. The reach bars belong to
       the base layout (Spare cells, Rules).
     - ``make spares-eco2`` on the ``engine_eco2`` layout, and ``make spares-eco2-cut``, which must fail on its
       cut copy: 15 cells of four clusters connected as listed, every other spare tied and open, 39.4 um to the
       39 complete clusters; the cut fails on the moved pin and the untied gate
   * - D2
     - The plan allowed renaming a used spare after its RTL register. Sign-off then sees a removal and an
       addition, so ``cells_added`` and ``cells_removed`` at 0 fail, and the spare list and check, which find
       spares by name, lose the cell.
     - high
     - Spares keep their names, and the equivalence check matches them to the RTL registers. A trial edit
       proves this on the design before the stage is built.
     - the ``[frozen]`` figures and sign-off equivalence of ``engine_eco2``: 0 cells added, removed, resized or
       moved, equivalence and the RTL check passed, on a trial layout before the stage was kept and in the
       release run
   * - D3
     - The plan let a spare flop take its clock from a neighbouring clock gate. The header and configuration
       registers are plain enabled registers behind no clock gate, the nearest ``clk_core`` gates are the
       register files' read gates, with another enable and 44 to 90 ps early, and the SDFHx1 has only a QN
       output.
     - high
     - Each enabled register is a hold multiplexer built from the cluster's gates, clear included, on a spare
       flop whose clock pin is on ``clk_core``, checked by query. The three registers take three clusters,
       and a fourth drives the slots' bit 69 to the header (Spare cells, Use in release 1.4).
     - the ECO stage's own checks (``make eco2``), the scan shift check and sign-off timing on the ECO layout:
       every used flop traced to ``clk_core``, all 20 chains shifted, setup +29.9 ps and hold +4.6 ps
   * - D4
     - The project's ECO routing removed each changed net's whole wire and rerouted it on M2 to M7, rerouted
       nets named by DRC markers, and could move neighbouring wires and clock trunks. ``run_done``, the done
       register's D net and the ingress FIFO's slot outputs may already run on M6 or M7, so the held layers
       would change.
     - medium
     - Only the new branches are routed, on M2 to M5, in a scratch session in which every other net is held as
       special wiring, and they are spliced into the patched DEF. A changed net keeps its wiring and is tapped
       where it has no wiring on M6 or above, and no net is rerouted because a DRC marker names it.
     - ``[frozen]`` ``layers`` on M6, M7 and V5 to V7, and the DRC deck of ``engine_eco2``: no change on V5 and
       above, 0 DRC violations; the new wiring is 778 um on M2 to M5
   * - D5
     - A spare flop is clocked from the leaf of its nearest register at tree time, not from the leaf of the
       done logic. Hub skew at FF is 12.9 to 17.9 ps, and in the ECO of release 1.2 one new hop between leaves
       came out 10 ps short of hold at FF. Without delay cells the repair costs spare buffers from farther
       clusters.
     - medium
     - The delay register is clocked from the run-done register's own leaf net, with the core reset clear
       through a NOR2. The hop is checked at FF on sign-off parasitics before the stage is committed, and one
       spare buffer nearby is kept for it.
     - sign-off hold at FF in both modes of ``engine_eco2``: +4.6 ps, on 1.3's path; the hop into the delay
       register keeps +34.9 ps at FF on sign-off's parasitics, and c14's buffer stays free

Checked with no fault shown: the rule for a configuration that meets a pending ``done`` (a pulse takes the value
in force during its first cycle, which the register equation gives), both resets clearing the port register
through the reset request, with ``run_done`` held in reset for at least five cycles, the shortest runs (ends at
least 48 words and about 72 ``clk_core`` cycles apart), the locked bench and reset bench sending zeros in bit 69
of configuration headers, the ``done`` output budget with no gate after its register, area, power, chain
lengths, and the crossing check (every new flop and its inputs on ``clk_core``).

The review took ``fifo_data[69]`` to be a net of the 1.3 netlist. It is not one, because synthesis merged the
ingress FIFO's slot select into the load data multiplexer, so the ECO builds the bit with a spare AO22 (see Use in
release 1.4 under Spare cells in the specification).

1.2 GHz speed grade (release 2.0)
---------------------------------

The change plan of release 2.0, the same engine at 833 ps, was reviewed in the same way, against the requirements,
the released specification, interface and integration notes, the sign-off records and worst paths of 1.3 and 1.4,
the constraints and configurations, the sum, twist, gather control and tile RTL, the bench's model and the patches
of ECO 2. The G rows carry the findings of the design review of release 2.0.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - G1
     - The plan's bars of 5% more area and 10% more hold cells (87 and 670) contradicted the goals that sign-off
       and ``make signoff`` already held: release 1.1's hub cell-area goal of 8,274.1 um2, 24.3 um2 above 1.4's
       8,249.76, and release 1.3's hold bars of 82 and 630. One more sum stage alone is at least 400 flops
       (146 um2), so the release would fail, or three goals would be raised without a reason.
     - high
     - The cell-area goal of each level is 5% above 1.4 (tile 3,238.7 um2, engine 8,662.2 um2) in place of 1.1's
       bars, with the reason in the sign-off configurations. The size report's hold bars are the tile's 2.0
       count by cause with a tenth more (156 in place of 82) and the hub's 630, whose causes 2.0 keeps (614
       measured). The specification counts the growth and the hold repair by cause, from the stage flops that
       the RTL adds (7 a tile, 108 in the twist) and the measured repair (Size, Area and hold repair in release
       2.0). The area goals and the tile's hold bar changed in two commits, not one.
     - the size report by cause (``make size-report``, ``make hold-causes``) and the cell-area goals of both
       levels in the release run
   * - G2
     - The plan moved the hub's copy of the schedule with a new tile stage. That copy (``plan_row``,
       ``plan_group``, ``plan_end``) times only the ring and link reads, the stall and the slot end, so the stall
       would guard row r at E(2r + 1) while the tile reads it at E(2r), and a row held back by a bank conflict
       would be read incomplete. The bench's model encodes the result schedule, and a schedule moved by one edge
       fails its stall accounting on a correct design.
     - high
     - No tile stage. The multiply path closes with a copy of ``cycle[1]`` for each lane half
       (``operand_high``), which takes the select's buffer tree off it, and the reset is registered ahead of the
       clock gates. The result schedule (beat b at E(P + b)) and the hub's copy are unchanged (Tile operation).
     - the locked bench on the RTL and the netlists, and the conflict run's stall breakdown
   * - G3
     - The plan's +69 ps for the crossbar-to-tile path came from the first flat run, which left 943 hub drivers
       of tile inputs partly unannotated. The later flat timing gave +29.5 ps at worst, so the path lies between
       -26 and +13 ps at 833 ps. No stage is allowed, and moving the 16-to-1 selects does not shorten the wire
       from the bank pins.
     - medium
     - Every ``spin_*`` end was measured on 1.4's layout at 833 ps and split at the tile pin: the bank select
       takes up to 614.4 ps of the hub and the beats up to 563.3 ps, with +30.8 ps at worst. The spinor budget is
       615 ps, and every other port budget is derived again (Tile port budgets). No placement constraint was
       added, because timing-driven placement already puts the bank data and hold registers in the crossbar
       channels.
     - the measured split (``runs/rtl-01-833ps.rst``) and the flat timing of every ``spin_*`` end at SS in the
       release run
   * - G4
     - The floorplan sizes the tile from its synthesized area (x 1.063 / 0.5955), so 96 more operand flops
       (+35 um2) give a 75.33 um die and the LEF comparison fails. Held at 74.79 um instead, the plan's 3,238.7 um2
       would be 61.8% utilization against the 60% of the requirements.
     - medium
     - The tile stays at 60% and grows by whole rows to 75.60 um (3,008.2 um2 with scan flops, a die of
       5,715 um2 against the limit of 5,800 um2). The engine keeps 1.4's abstract, so the channels narrow to 7.78
       and 8.64 um. The tile keeps its pin names, layer, order and pitch (Floorplan, Tile outline).
     - the outline derivation, the utilization check, the channel check, ``make lef-compare`` with its cut
       ``make lef-compare-cut``, and the die-area goal in the release run
   * - G5
     - ``twist_factor`` is reloaded at the edge where a run's last summed beat pops its selection, and
       ``product_negative`` takes ``select_negate[0]`` at that edge. A stage that splits the multiply loads the
       sign one edge later, so run A (``negate_twist``) followed by run B on a 2x2x2x2 block gives A's last beat
       B's sign, and a retimed factor gives B's first beat A's factor (finding E2 again).
     - medium
     - No twist stage. Each product is kept as two partial products in the product register (``product_high``,
       ``product_low``), which the twist stage adds, so no edge moved: the factor enters at the product edge,
       the selection pops there, and ``product_negative`` and ``delayed_sum`` travel with their beat (Twist
       selection).
     - ``test=select`` of the locked bench, back-to-back runs with different selections

We did not follow the plan in four places, and each time a timing report decided it:

* No sum stage. The sum's adder from ``capture_part`` to ``half_sum`` had +10 to +23 ps after routing at 833 ps,
  so no report called for a stage.
* No twist stage. The multiply from the sum into the products missed by 5.0 ps on 14 ends, and the split into two
  partial products in the same register brought it to +8.4 ps with no latency.
* No tile stage. The multiply path missed by 54.5 ps in synthesis through the buffer tree of ``cycle[1]``. The
  copies for each lane half removed that tree and closed the multiply at +20 ps after routing, and the reset
  register closed the clock-gate enables.
* No placement rule for the bank data and hold registers. Timing-driven placement already puts them in the
  crossbar channels, away from the bank pins, and the spinor paths met their measured split without a rule.

Since no stage was added, the rules of the plan for new stages had nothing to act on. The result schedule, the
egress credit rule and its count, and the selection queue's margin are those of 1.4.

Checked with no fault shown: throughput (at most 10.38 ns a site, 12.45 cycles at 1.2 GHz), energy a site (1.03 x
1.901 = 1.958 nJ), the egress credit (at most 16 of 128 words in flight, whatever the period), the selection queue,
the ``done`` spacing (rising edges at least 75 ``clk_core`` cycles apart) and its output budget, the resets (core
logic reset from 5.0 ns against ports closed by 4.0 ns, and a second tile reset cycle that changes no outcome), the
memory clock lead at the SRAM inputs, IR drop, the SLVT share, the fabric register latency and the stall budget.

Rectangular derivative (release 2.1)
------------------------------------

The plan of release 2.1, which lays out the engine of release 2.0 on a rectangular outline for a second node
chip (level ``engine_rect``), was reviewed in the same way. The F rows carry the findings on the derivative's
plan. Their fixes are in the specification (Rectangular derivative) and in the derivative's own floorplan
scripts.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - F1
     - In an outline 334.80 um tall the hub's core is 332.64 um. The L's stack (the FIFO row up to 37.92 um,
       spinor row 0 at 45.36 um, two spinor rows and the link row) then leaves at most 28.3 um between the
       spinor rows, or about 39 um with the gaps cut to the halos, against the L's 54 um, and the L's corridor
       record had 43 overflowed gcells at 32.4 um. Six bank columns leave 18 um for both hub strips, and link
       banks beside the FIFO row cover the pins of ``u_tile_0``. The rule that keeps each link bank near its
       tiles gains nothing, because every tile's link register selects any of the eight streams in a full
       cycle.
     - high
     - An outline of 303.264 x 347.76 um (105,463.1 um2) with a hub band of 147.744 x 347.76 um. The L's stack
       fits with a corridor of 41.28 um, and the hub strips are 19.70 um (17.10 um in the L). The link bank
       rule is dropped. The macro plan is accepted only after a placed run whose global route overflows on no
       more gcell edges than the L's (Rectangular derivative, Macro plan).
     - ``make route-probe`` on both placed engines before detailed routing: 27 overflowed gcell edges against
       the L's 45 (Macro plan of the rectangular engine, in the run records); the routing and DRC checks of the
       sign-off run of ``engine_rect`` on c533ea4: no router violation, open or short, and no DRC violation on
       217 of the 1,085 windows, which the deck draws
   * - F2
     - Channels of 9.36 um are not on the 2.16 um macro grid (4.33 rows). Tiles 1 and 2 would start at 87.12
       and 172.08 um, and the flow's rounding to the grid gives a pitch of 84.24 um, not 84.96 um. The only
       pitches on the grid near it are 84.24 um (8.64 um channels) and 86.40 um (10.8 um channels, over the
       limit).
     - medium
     - A pitch of 84.24 um with channels of 8.64 um. A column is 328.32 um, and the margins take the remaining
       19.44 um (Rectangular derivative, Outline and tile columns).
     - the channel check (six channels) and the floorplan check of ``engine_rect`` on the placed DEF in CI and
       on the final DEF in ``make own-checks``; ``make floorplan-cut`` moves ``u_tile_3`` one row north in a
       copy, where both must fail on the 10.8 um channel
   * - F3
     - The plan allowed tiles on three sides of the hub. The unchanged tile has its 217 signal pins on M4 on
       one vertical edge, and R0, MY, MX and R180 keep them on a vertical edge. A tile north or south of the
       hub needs R90 or R270, which the layer directions and the specification's floorplan rule exclude.
     - medium
     - Every tile faces the hub along x, the west column R0 and the east column MY.
     - the floorplan check's orientation rule on ``engine_rect``, in CI and ``make own-checks``;
       ``make floorplan-cut`` turns ``u_tile_1`` to R90 in a copy, where the check must fail on the orientation
       alone
   * - F4
     - Every tile stage hashes the shared flow files, so a shared edit made for the derivative rebuilds the
       tile. The L's DEF, which holds the tile as a macro, can then stay equal while the L's GDS, timing, IR
       drop and power change. The floorplan check accepted only the levels ``tile`` and ``engine`` and required
       the L's six-corner outline with the notch, so a rectangle failed it.
     - medium
     - The rectangle's floorplan, macros, pins and power grid stand in a folder of their own. If a shared file
       changes, the tile's final DEF, LEF, GDS and Liberty views and the L's DEF stay byte-equal, or every level
       is signed off again and its figures are recorded again. The floorplan check gets a rectangle mode that
       leaves the L's verdicts unchanged and fails once on a changed copy.
     - ``make release-compare`` (the tile's DEF, LEF, GDS and three Liberty views and the L's DEF, LEF and GDS
       against release 2.0's build), with its cut ``make release-compare-cut`` in CI: all nine views equal on
       the build of the sign-off run of c533ea4; the floorplan check of ``engine_rect`` and
       ``make floorplan-cut``

Engine on 64-word register files (release 2.2)
----------------------------------------------

The plan of release 2.2, which builds each FIFO register file of the L's engine from two ``fakeregfile_64x64``
halves for the first node chip's second production lot (level ``engine_rf64``), was reviewed in the same way,
against the requirements, the derivative's plan, the register file wrapper and its two FIFOs, the L's floorplan,
macro, setup and power grid scripts, the specification's FIFO, floorplan, power and hold sections, the corridor
run records, the README, the kit's views of both register files and the engine's locked limits. The H rows carry
the findings. Their fixes are in the specification (Engine on 64-word register files) and in the derivative's own
flow scripts.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - H1
     - The plan's corridor of about 33 um left out the row grid. The second FIFO row cannot stand at 34.48 um,
       which is off the 2.16 um grid, so it goes to 34.56 um and the stack's top to 62.56 um. Spinor row 0 is
       then ceil(67.96) = 69.12 um, the link row 274.32 um and spinor row 1 183.6 um, a corridor of 30.48 um,
       below the 32.4 um at which the L's first floorplan still overflowed 43 gcells. Two of the three fallbacks
       gain nothing: the L's spinor row 0 already stands on the FIFO floor, and the eight ingress halves alone
       need 153 um in one row against the band's 142.56 um.
     - high
     - The corridor is stated as 30.48 um, about 39 um with the gaps cut to the halo. The fallbacks are those
       that lower the FIFO stack's top or cut gaps, each checked for fit before placement. A plan is accepted at
       global route no worse than the L's (45 gcell edges) with setup at SS after placement within 5% of the
       period. After three misses the best goes on only if detailed routing converges clean with timing met, or
       the drop-in is recorded as not feasible (Engine on 64-word register files, Floorplan).
     - ``make route-probe`` on the layouts of 57a366b beside the L: plan A (corridor 30.48 um) 18 overflowed
       gcell edges and +6.0 ps, accepted, plan B (39.12 um) 36 edges, against the L's 45 (Macro plan of the
       engine on 64-word files, in the run records); the routing and DRC checks of the sign-off runs of
       ``engine_rf64`` (no router violation, no DRC violation)
   * - H2
     - The energy estimate left out each file's leakage (128.9 uW in the kit's view, six more files, 0.77 mW)
       and the idle half's data and address pins (about 0.5 mW). 184.06 + 6.0 + 0.77 + 0.49 = 191.3 mW is
       1.959 nJ a site at 10.24 ns, over the bar of 1.958 nJ.
     - high
     - The estimate is restated at 1.959 nJ. Power is measured on the workload at the first placement and
       recovered in the derivative's own stages with at least 1 mW of margin, each step recorded with its gain.
       No limit is eased (Engine on 64-word register files, Power).
     - workload power and energy a site from the sign-off run of ``engine_rf64`` (190.78 mW, 1.953 nJ, 0.45 mW
       under the bar, so the 1 mW margin is open); the recovery steps and their gains (Hold and power of the
       engine on 64-word files, in the run records); the power breakdown by unit (``make power-breakdown``)
   * - H3
     - Hold repair passes the bar of 630. The L's stages repair at each pin, and the files' inputs on
       ``clk_fab`` grow from 304 to 596 pins: about 900 hold cells if repaired pin by pin, and about 650 even
       with one cell before each data fork, since the address and enable pins grow from 48 to 84. The L's
       thinnest hold end (+3.9 ps at FF, a write pointer bit into a write address) is such a net and reaches 8
       pins in the derivative.
     - high
     - The count is derived by cause for the 596 inputs before layout. The files' clocks are fed so that they do
       not arrive late against the launching registers, and hold cells go before the fork. Hold cells are
       counted by cause on a placed trial after the clock tree. The bar stays 630 (Engine on 64-word register
       files, Hold repair).
     - ``make hold-causes-trial`` after the tree on the layout of 57a366b: 613 cells, 346 of them at memory
       pins; ``make hold-causes`` on the sign-off run of 0351d5a: 604 cells, 299 at memory pins, with the delay
       cells before the forks; the size report's hold bar of 630
   * - H4
     - The shared constraints and scripts named ``fakeregfile_128x64`` by master: the 10% memory derate in both
       engine SDCs, the flow's memory masters used by the clock tree stage, and the hold cause, flat timing, SDC
       writer and hand-off timing scripts. On the derivative the derate matches nothing, so sign-off's
       constraint check fails and the twelve files are timed at 218 ps, not 240 ps. Adding the new master to the
       shared SDC fails the same check at the L and the rectangle.
     - medium
     - The shared constraints and scripts find the memories by query (``fakeram_*``, ``fakeregfile_*``). The
       L's and the rectangle's inputs then change, so their views equal a build of release 2.1 byte for byte, or
       every level is signed off again.
     - sign-off's constraint checks at all three engines; ``make release-compare`` against the release build
       of 2.1: the tile's, the L's and the rectangle's 12 views equal

The review of release 2.2 found no fault in the wrapper at its ports (read latency, read data held between reads, the select
loaded at the macro's read edge, the wraps from row 63 to 64 and from 127 to 0, a read of one half while the
other is written, on both clocks), either reset alone and the first read after it, the select's power-up state,
scan shift with the select on a chain of its own clock, the Gray pointers and the feeders, the 1.25 mW scaling,
pin access at the 64x64 file's pin pitch of 0.096 um, the select's timing (240 ps and one 2:1 select within
833 ps), the hub cell area (about 60 um2 of the 199.5 um2 left), the static drop, and the LEF staying equal to
the L's (blanket obstructions and the grid's M9 straps).
