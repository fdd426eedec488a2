Engine interface
================

The engine is a block of the node chip with two clocks, two resets, a 256-bit ingress stream from the network on
chip, a 128-bit egress stream back to it, and a ``done`` pulse. This note gives what is seen at the ports and in
the configuration, fully enough to verify the block from outside. Formats and the computation are in the
specification.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - ``clk_core``
     - in
     - 1
     -
     - core clock, 0.833 ns (new in 2.0; 0.889 ns in 1.4)
   * - ``clk_fab``
     - in
     - 1
     -
     - fabric clock, 1.333 ns, asynchronous to ``clk_core``
   * - ``rst_core_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``rst_fab_n``
     - in
     - 1
     - async
     - fabric reset, active low
   * - ``in_valid``
     - in
     - 1
     - ``clk_fab``
     - ingress beat offered
   * - ``in_first``
     - in
     - 1
     - ``clk_fab``
     - the offered beat is a packet's first (header) beat
   * - ``in_data``
     - in
     - 256
     - ``clk_fab``
     - ingress beat
   * - ``in_ready``
     - out
     - 1
     - ``clk_fab``
     - ingress beat accepted when ``in_valid`` and ``in_ready`` are both high at a rising edge
   * - ``out_valid``
     - out
     - 1
     - ``clk_fab``
     - egress word offered
   * - ``out_data``
     - out
     - 128
     - ``clk_fab``
     - egress word
   * - ``out_ready``
     - in
     - 1
     - ``clk_fab``
     - egress word taken when ``out_valid`` and ``out_ready`` are both high at a rising edge
   * - ``done``
     - out
     - 1
     - ``clk_core``
     - pulse per run, after the run's last word has left the egress FIFO, one cycle long, or two with
       ``long_done`` (new in 1.4)
   * - ``scan_en``
     - in
     - 1
     -
     - scan shift enable, 0 in functional mode
   * - ``scan_in``
     - in
     - 20
     -
     - scan chain inputs (chains 0 to 15 in the tiles, 16 to 18 core hub chains, 19 the fabric chain)
   * - ``scan_out``
     - out
     - 20
     -
     - scan chain outputs

Both streams follow the usual valid/ready rules: a beat or word that is offered stays offered, unchanged, until
it is taken. ``in_ready`` and ``out_valid`` are registered in the fabric domain.

Timing budgets at the ports (clk_fab): 500 ps input delay on ``in_valid``, ``in_first``, ``in_data`` and
``out_ready``, and 500 ps output delay on ``in_ready``, ``out_valid`` and ``out_data``. ``done`` has a 400 ps
output delay on ``clk_core``. Scan ports have 3 ns budgets in shift mode at 10 ns. Release 2.0 keeps every one of
these budgets in ns, although ``clk_core`` is faster.

Level ``engine_rf64`` (new in 2.2), the engine on 64-word register files, changes nothing at the ports. Its LEF is
the L's, byte for byte (``make lef-compare``), so its ports, their budgets and every outcome in this note are
those of the L. The ingress and egress FIFOs still hold 128 entries each, with the L's latencies.

Configuration
-------------

The configuration packet (type 1) sets every field at once. Fields and reset values are listed in the
specification's Packets section. The configuration is cleared by a core reset and kept through a fabric reset.
Bit 69 (``long_done``, new in 1.4) selects a two-cycle ``done`` pulse, and bits [255:70] must be zero.

Run packets
-----------

A run packet (type 4) is a header alone. Bit 4 gives the output parity. Bits 5 (``negate_twist``) and 6
(``hop_only``) select the run's twist: the configured ``a`` when both are zero, -a with bit 5, and no twist with
bit 6, whatever bit 5 says. The specification's Packets section lists the fields, and its Twist and output
section the results. The selection belongs to its run and is kept with it until its last word.

Normal operation
----------------

1. The host sends a configuration packet, then spinor and link load packets that fill the banks with the block
   and its halo in the layout of the specification.
2. The host sends run packets. Each run computes the output sites of the packet's parity with the twist that the
   packet selects, and returns six egress words for each site in walk order. ``done`` pulses once per run, in run
   order.
3. The host may send further runs on the resident block, or new loads and configuration, at any time.

The ingress FIFO holds 128 beats and the egress FIFO 128 words. ``in_ready`` falls only when the ingress FIFO is
full or the ports are closed by a reset.

The host must keep taking egress words while it sends. Packets behind a run wait for it, so with ``out_ready``
held low a run of more words than the egress FIFO holds cannot finish, and ``in_ready`` stays low once 131 beats
have followed the run packet, until the host takes words again.

Done pulse
----------

``done`` is driven by a register on ``clk_core`` with no gate after it, and its 400 ps output budget is unchanged.
It rises once a run, in run order, after the run's last word has been taken at the egress port. The figures below
hold in functional mode and are derived from the RTL, not measured.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Rise after the ``clk_fab`` edge that takes the run's last word
     - the fifth ``clk_core`` edge, or the sixth when the synchronizer samples the read pointer as it changes
   * - Length with ``long_done`` clear
     - one ``clk_core`` cycle, as in release 1.3
   * - Length with ``long_done`` set (new in 1.4)
     - two ``clk_core`` cycles, the first of them where the one-cycle pulse would be
   * - Value of ``long_done`` that a pulse uses
     - the value in force during the pulse's first cycle
   * - Rise to the next run's rise
     - at least 75 ``clk_core`` cycles at 0.833 ns, so two long pulses have at least 73 low cycles between them
   * - Reset
     - low from the third ``clk_core`` edge of either reset, in either cycle of a long pulse, with no second
       cycle after the reset. A pulse that has not risen before the third ``clk_core`` edge of a reset is lost,
       and no pulse comes for its run after the reset.

The specification's section Done pulse derives these figures.

Ingress timing
--------------

Each beat that the FIFO takes (every accepted beat once a header has been seen after a reset) waits one
``clk_fab`` cycle in the ingress stage, a register that holds ``in_data`` and a valid bit, and is written into the
FIFO at the next ``clk_fab`` edge. ``in_first`` is used at acceptance only. ``in_ready`` is a register output,
gated only by the ports' closing in a reset. The figures below are for functional mode and a FIFO that the core
side is free to read, counted from the ``clk_fab`` edge that accepts the beat. The core side can see a word one
``clk_core`` cycle later than the table gives when its synchronizer samples the write pointer as it changes.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Capacity seen by the host
     - 128 beats, the staged beat included, so ``in_ready`` falls after the edge that accepts the beat that fills
       the 128th entry. The core side holds up to three beats more (the two output slots and a header that waits
       behind a run), so up to 131 beats can be accepted after a run packet while the packet behind it waits.
   * - Throughput
     - one beat a ``clk_fab`` cycle while ``in_ready`` is high
   * - Acceptance to the write into the FIFO
     - one ``clk_fab`` cycle, 1.333 ns
   * - Acceptance to the first read on the core side
     - 2.999 to 3.832 ns (the third ``clk_core`` edge after the write)
   * - Acceptance to the word offered to the packet parser
     - 3.832 to 4.665 ns (the fourth ``clk_core`` edge after the write)
   * - Word offered to the parser to a configuration in force, with no run ahead
     - two ``clk_core`` edges
   * - Word offered to the parser to a load's first row written, with no run ahead and its first payload beat
       waiting
     - five ``clk_core`` edges, then one row a ``clk_core`` cycle, the lower row of each beat first
   * - Read on the core side to ``in_ready`` rising in a full FIFO
     - the third ``clk_fab`` edge after the read
   * - Beats dropped after a reset, before the first header
     - accepted, not counted in the capacity

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Two or more tiles need rows from one bank in the same cycle
     - The bank grants the oldest eligible request whose tile port is free, and the lower tile number between
       equals. Only timing changes: the tiles stall together and the results are the same.
   * - Configuration or load packet behind a run
     - It waits until every earlier run has written its last word into the egress FIFO, then takes effect.
       Results of the earlier runs use the old configuration and block.
   * - Run packet behind a run
     - The second run starts as soon as the walker has issued the first run's last site. Words leave in run
       order, and each run gives one ``done``, in order.
   * - Run packet behind a run with a different twist selection
     - The same timing as for one selection, with no drain and no extra cycle. Every word uses the selection of
       its own run, the last word of the first run and the first word of the second included.
   * - Configuration packet between runs with different selections
     - It waits as for any configuration. The runs before it keep their own selection and the old ``a``, and the
       run after it uses its own selection with the new ``a``.
   * - Two tiles configured with the same direction code
     - Both compute that direction's term, and the sum counts it twice.
   * - Configuration that changes ``long_done`` while an earlier run's ``done`` is still to come (new in 1.4)
     - The pulse takes the value in force during its first cycle. A configuration waiting behind a run takes
       effect before that run's ``done`` rises, so it sets that pulse's length. With ``out_ready`` held low it
       also sets the length of every earlier pulse still to come, provided the words of every earlier run fit
       in the egress FIFO together.
   * - Egress back-pressure (``out_ready`` low)
     - The egress FIFO fills, the tiles stall before starting a site that has no room, and no word is lost or
       repeated. Results are the same as without back-pressure, also across a boundary between runs with
       different selections.
   * - ``rst_core_n`` alone
     - ``in_ready`` and ``out_valid`` fall within three ``clk_fab`` cycles. Both FIFOs are emptied, the parser,
       the run in progress and every twist selection still queued are cleared, and the configuration returns to
       its reset values (``a`` = 0, ``long_done`` = 0). Bank contents are kept. ``done`` does not pulse for the
       cut run. The first run after the reset uses only the selection in its own header.
   * - ``rst_fab_n`` alone
     - As for a core reset, except that the configuration is kept.
   * - Reset in the middle of a transfer between clocks
     - A beat accepted before the ports close may be lost with the FIFO, a beat still in the ingress stage
       included. No beat is accepted after they close.
   * - First beats after a reset
     - The ports reopen when both sides have left reset, and ``in_ready`` rises within ten ``clk_fab`` cycles
       after the later reset is released, in functional mode. Beats are then accepted and dropped until a beat
       with ``in_first`` high arrives, which is taken as a header.

Resets
------

Each reset must be held low for at least four cycles of the slower clock (5.33 ns in functional mode, 40 ns in
shift mode). Either reset may be asserted at any time and in any order. The engine is ready for a packet when
``in_ready`` rises.

Inside the engine the tiles now enter and leave reset one ``clk_core`` cycle later than in release 1.4, two cycles
after the hub's core logic, because each tile registers its reset (new in 2.0). No port shows the change. The
ports close before any core logic enters reset, as before, and a packet accepted after they reopen reaches the
tiles only after the tiles have left reset. The minimum reset length is unchanged.

Releases
--------

Release 1.2 added the run header's bits 5 and 6 as a functional ECO on the 1.1 layout. Release 1.3 takes them into
the sources and is built from RTL by the full flow. A host that sends zeros in bits [6:5], as release 1.1
requires, gets the 1.1 results bit for bit. The ingress stage of release 1.3 adds one ``clk_fab`` cycle to the
ingress latency, and the ports are otherwise as in release 1.2.

Release 1.4 adds ``long_done`` as a metal-only ECO on the 1.3 engine. Its reset value is 0, so a host that sends
zeros in configuration bit 69 sees the 1.3 ``done`` pulse bit for bit. The other ports, their timing and the
pins are those of release 1.3.

Release 2.0 runs ``clk_core`` at 0.833 ns (1.2 GHz, new in 2.0) with the function of release 1.4, ``long_done``
included. The outline, the pins and the LEF are those of 1.4, and the port budgets are unchanged in ns.
Latencies counted in ``clk_core`` cycles are those of 1.4, so the figures in ns that depend on the core period
are shorter. A host sees the same words in the same order, and a site takes at most 10.38 ns on the sustained
workload against 10.92 ns in 1.4.

Release 2.2 adds the engine on 64-word register files for the first node chip's second production lot. Inside it
each FIFO register file is two macros of 64 words, and at the ports it is the engine of release 2.0 (see Ports).
