Mutant survivors and the tests that answer them
===============================================

The first mutant runs left two survivors at the engine and one at the tile::

    survivor 10 (all): rtl/engine/dsl_crossbar.sv:70: u_gather.u_crossbar.data_valid[5] stuck at 1 in
        'data_valid[b] && data_tile[b] == 3'(t)', in the logic of u_gather.u_crossbar.high_hit
    survivor 15 (all): rtl/engine/dsl_egress_fifo.sv:35: bit 1 of 'read_pointer - write_pointer' stuck at 0,
        in the logic of u_egress_fifo.free_now
    survivor 107 (control): rtl/tile/dsl_tile_sequencer.sv:214: u_sequencer.reset stuck at 0 in
        'reset || (!stall && product_valid)', in the logic of u_sequencer.u_gate_chain.enable

Survivor 15 under-reports the free words by two when 121 or 122 words are stored, which delays a site only when
the pipeline is empty. A new case in ``test=conflict`` reaches one egress state by two routes, with the port
closed and the plain mapping, and requires the run to end within three core cycles on both. The design differed by
at most one cycle over ten seeds, and the mutant was 20 to 21 cycles late::

    ERROR at 13969.302 ns: run C ends 826 core cycles after the port opens when it found the pipeline empty,
    805 when it followed run A at once

A case in ``test=backpressure`` ends a run in a full egress FIFO; it fails on a planted off-by-one in the room
rule. A new run, ``test=reset_shift``, applies every reset at 40 ns with both clocks at 10 ns. It replaced the
second seed of the config run, which only redrew data.

The other two are argued to change no output, so they stay as listed misses:

* Survivor 10: bank 5's tile tag is 7 only if tile 7 was granted bank 5 two cycles earlier, and a grant always
  sets the valid bit in the same register stage. A load write cannot meet a grant, and stale tags after power-up
  are cleared while ``spin_valid`` is still held in reset. A copy with the mutant passed all twelve runs with the
  gather's latency assertion on, which fires on any spurious beat.
* Survivor 107: the registers behind that clock gate hold no reset, the first color of every site starts its
  sums from zero, and the chain is one color long, so what it held before a reset never reaches a valid beat.
  Sign-off's proof finds a difference only in ``res_data`` while ``res_valid`` is low after a reset, which the
  specification leaves free and the sum ignores.

After these cases the mutant checks caught 49 of 50 at each level and passed, with lines and branches at 99.6%
and 99.5%.
