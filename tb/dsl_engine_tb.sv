// Self-checking testbench of the engine, bit-exact against the reference model.

// The bench state and its checks sit in a class, which simulators compile once.
package dsl_bench_pkg;
  timeunit 1ns;
  timeprecision 1ps;

  import dsl_model_pkg::*;

  typedef enum int {
    PACKET_CONFIG,
    PACKET_SPINOR,
    PACKET_LINK,
    PACKET_RUN,
    PACKET_OTHER
  } packet_kind_t;

  typedef struct packed {
    logic [255:0] data;
    logic         first;
    logic         header;       // packet start, whatever in_first says
    logic [7:0]   idle;         // idle cycles ahead of the beat
    logic [31:0]  packet;
  } beat_t;

  class dsl_bench;
    int           errors;

    // MODEL STATE
    dsl_random    rng;
    dsl_random    noise;                  // idle data and ready patterns
    dsl_block     block;
    config_t      engine_config;          // what the engine holds after every packet queued so far
    config_t      wanted_config;          // what the test wants the engine to hold

    // PACKETS
    packet_kind_t packet_kind [$];
    int           packet_bank [$];
    int           packet_first [$];
    int           packet_count [$];
    bit           packet_resend [$];      // a load that a reset may have cut is sent again
    int           confirmed_packets;      // packets before this index have taken effect
    longint       header_cycle [int];     // clk_core count when a header was accepted
    real          header_time [int];
    int           last_header;            // highest packet whose header was accepted
    real          last_header_time;
    int           idle_percent;           // share of beats preceded by idle cycles
    int           payload_first_percent;  // share of payload beats sent with in_first set
    bit           run_filler;             // random bits above the selection in run headers
    bit           prove_selection;        // the ends of every run must tell the selections apart
    int           proved_runs;

    // INGRESS
    beat_t        ingress_queue [$];
    beat_t        presented;
    bit           presenting;
    bit           sender_in_reset;
    int           damage_bank;
    int           damage_row;

    // EGRESS
    logic [127:0] expected_words [$];
    longint       word_count;             // words received or lost to a reset
    longint       words_received;
    longint       run_end [$];            // word_count at which each pending run is complete
    int           run_packet [$];
    longint       cut_run_end [$];        // runs pending when the last reset ended
    longint       cut_word_count;
    int           out_ready_percent;
    int           out_ready_low_left;
    int           out_ready_allow;        // transfers still allowed, or -1 for no limit
    bit           out_ready_held;         // out_ready has been low since the series began
    real          word_time [$];          // when each word of a measured series was taken
    bit           record_words;
    longint       watch_word;
    real          watch_time;
    int           ready_high_edges;
    logic         previous_valid;
    logic         previous_ready;
    logic [127:0] previous_data;

    // DONE
    longint       core_cycles;
    longint       last_done_cycle;
    real          last_done_time;
    int           dones;
    bit           previous_done;
    dsl_done_port done_port;
    real          previous_core_edge;
    logic [7:0]   reset_moved;            // the raw reset changed at the edge of each sample in core_samples
    real          reset_changes [$];      // raw reset edges since the last clk_core edge

    // LONG_DONE IN FORCE
    bit           long_done_now;          // the setting known to be in force
    bit           long_done_unknown;      // a fabric reset may have lost a change of it
    int           config_packets [$];     // configurations that may not have taken effect yet
    bit           config_long_done [$];

    // PULSES AND THE HALF-RATE SAMPLER
    bit           pulse_open;
    done_level_t  pulse_level;            // the level that long_done gives the pulse's second cycle
    bit           pulse_cut;              // a reset request dropped its second cycle
    int           pulse_length;
    longint       pulse_first_cycle;
    real          pulse_first_edge;
    bit           sampler_seen [2];       // the sampler of each phase saw the pulse
    int           long_pulses;
    int           short_pulses;
    int           cut_pulses;
    int           unknown_pulses;
    int           sampler_misses [2];     // one-cycle pulses that the sampler of each phase missed
    bit           record_pulses;
    longint       pulse_start [$];        // clk_core count at the first cycle of each recorded pulse
    real          pulse_time [$];         // the edge that raised it
    int           pulse_cycles [$];

    // RESETS
    bit           monitors_on;
    int           fab_since_assert;
    int           fab_since_release;
    int           core_since_event;
    int           resets;
    int           config_resends;
    logic [3:0]   fab_samples;            // raw reset request at the last clk_fab edges, newest in bit 0
    logic [7:0]   core_samples;           // the same at the last clk_core edges
    real          previous_fab_edge;
    bit           ports_closing;          // from the closing edge until both sides may have left reset
    real          core_exit_time;         // earliest time the core logic can have left reset
    int           core_exit_wait;
    bit           awaiting_reopen;
    int           reopen_edges;
    int           reopen_fewest;          // clk_fab edges from a release to in_ready high
    int           reopen_most;

    function new(int seed);
      errors = 0;
      rng = new(longint'(seed));
      noise = new(longint'(seed) + 1000);
      block = new();
      engine_config = default_config();
      wanted_config = default_config();
      confirmed_packets = 0;
      last_header = -1;
      last_header_time = 0.0;
      idle_percent = 0;
      payload_first_percent = 0;
      run_filler = 1'b0;
      prove_selection = 1'b0;
      proved_runs = 0;
      presented = '0;
      presenting = 1'b0;
      sender_in_reset = 1'b0;
      damage_bank = 0;
      damage_row = 0;
      word_count = 0;
      words_received = 0;
      out_ready_percent = 100;
      out_ready_low_left = 0;
      out_ready_allow = -1;
      out_ready_held = 1'b0;
      record_words = 1'b0;
      watch_word = -1;
      watch_time = 0.0;
      ready_high_edges = 0;
      previous_valid = 1'b0;
      previous_ready = 1'b0;
      previous_data = '0;
      core_cycles = 0;
      last_done_cycle = 0;
      last_done_time = 0.0;
      dones = 0;
      previous_done = 1'b0;
      done_port = new();
      previous_core_edge = 0.0;
      reset_moved = '0;
      long_done_now = 1'b0;
      long_done_unknown = 1'b0;
      pulse_open = 1'b0;
      pulse_level = DONE_LOW;
      pulse_cut = 1'b0;
      pulse_length = 0;
      pulse_first_cycle = 0;
      pulse_first_edge = 0.0;
      sampler_seen = '{1'b0, 1'b0};
      long_pulses = 0;
      short_pulses = 0;
      cut_pulses = 0;
      unknown_pulses = 0;
      sampler_misses = '{0, 0};
      record_pulses = 1'b0;
      monitors_on = 1'b0;
      fab_since_assert = 0;
      fab_since_release = 0;
      core_since_event = 0;
      resets = 0;
      config_resends = 0;
      fab_samples = '0;
      core_samples = '0;
      previous_fab_edge = 0.0;
      ports_closing = 1'b0;
      core_exit_time = 1.0e12;
      core_exit_wait = 0;
      awaiting_reopen = 1'b0;
      reopen_edges = 0;
      reopen_fewest = 1000000;
      reopen_most = 0;
    endfunction

    function void fail(string message);
      errors++;
      if (errors <= 30)
        $display("ERROR at %0.3f ns: %s", $realtime, message);
    endfunction

    // INGRESS DRIVER, once per clk_fab edge
    function void ingress_edge(logic valid, logic ready, output logic next_valid, output logic next_first,
                               output logic [255:0] next_data);
      if (valid && ready === 1'b1 && monitors_on) begin
        if (presented.header) begin
          header_cycle[int'(presented.packet)] = core_cycles;
          header_time[int'(presented.packet)] = $realtime;
          last_header = int'(presented.packet);
          last_header_time = $realtime;
        end
        presenting = 1'b0;
      end

      if (sender_in_reset)
        presenting = 1'b0;
      else if (!presenting && ingress_queue.size() > 0 && monitors_on) begin
        if (ingress_queue[0].idle != 8'd0)
          ingress_queue[0].idle = ingress_queue[0].idle - 8'd1;
        else begin
          presented = ingress_queue.pop_front();
          presenting = 1'b1;
        end
      end

      // idle cycles carry random data, which the engine must ignore
      next_valid = presenting;
      next_first = presenting ? presented.first : noise.chance(50);
      next_data = presenting ? presented.data : {noise.bits128(), noise.bits128()};
    endfunction

    // EGRESS MONITOR AND FABRIC-SIDE RESET CHECKS, once per clk_fab edge
    function void egress_edge(bit in_reset, logic in_ready, logic out_valid, logic [127:0] out_data,
                              logic out_ready, output logic next_ready);
      bit closed_required;
      if (in_reset) begin
        fab_since_assert++;
        fab_since_release = 0;
      end else begin
        fab_since_assert = 0;
        if (fab_since_release < 1000000)
          fab_since_release++;
      end
      if (!monitors_on && fab_since_assert >= 4)
        monitors_on = 1'b1;

      // Both ports must be closed once the reset has passed its synchronizer: a request sampled at
      // edge n - 3 is seen by the fabric logic at edge n - 1, which closes the registered ports for
      // edge n. They stay closed until the fabric side has seen the release, and until an edge after
      // the core logic can have left reset, three clk_core edges after its last sample of the request.
      fab_samples = {fab_samples[2:0], in_reset};
      if (fab_samples[3])
        ports_closing = 1'b1;
      else if (previous_fab_edge > core_exit_time)
        ports_closing = 1'b0;
      closed_required = fab_since_assert >= 4 || (fab_since_release >= 1 && fab_since_release <= 2) || ports_closing;
      previous_fab_edge = $realtime;
      if (monitors_on && closed_required) begin
        if (in_ready !== 1'b0)
          fail($sformatf("in_ready is not low while a reset is in progress (%0d edges after assertion, %0d after release)",
                         fab_since_assert, fab_since_release));
        if (out_valid !== 1'b0)
          fail($sformatf("out_valid is not low while a reset is in progress (%0d edges after assertion, %0d after release)",
                         fab_since_assert, fab_since_release));
      end
      if (awaiting_reopen) begin
        reopen_edges++;
        if (in_ready === 1'b1) begin
          awaiting_reopen = 1'b0;
          if (reopen_edges < reopen_fewest)
            reopen_fewest = reopen_edges;
          if (reopen_edges > reopen_most)
            reopen_most = reopen_edges;
        end
      end

      if (monitors_on && out_valid === 1'b1 && out_ready) begin
        if (expected_words.size() == 0)
          fail($sformatf("egress word %h with no word expected", out_data));
        else begin
          logic [127:0] expected;
          expected = expected_words.pop_front();
          if (out_data !== expected)
            fail($sformatf("egress word %0d is %h, expected %h", words_received, out_data, expected));
          word_count++;
        end
        if (words_received == watch_word)
          watch_time = $realtime;
        if (record_words)
          word_time.push_back($realtime);
        words_received++;
        if (out_ready_allow > 0)
          out_ready_allow--;
      end

      // a word offered must stay, unchanged, until it is taken
      if (monitors_on && previous_valid && !previous_ready && fab_since_assert == 0 && fab_since_release > 2) begin
        if (out_valid !== 1'b1)
          fail("out_valid fell before its word was taken");
        else if (out_data !== previous_data)
          fail("out_data changed before its word was taken");
      end
      previous_valid = out_valid === 1'b1;
      previous_ready = out_ready;
      previous_data = out_data;
      ready_high_edges = out_ready ? ready_high_edges + 1 : 0;
      if (record_words && !out_ready)
        out_ready_held = 1'b1;

      // out_ready pattern
      if (!monitors_on || out_ready_allow == 0)
        next_ready = 1'b0;
      else if (out_ready_low_left > 0) begin
        next_ready = 1'b0;
        out_ready_low_left--;
      end else if (out_ready_percent >= 100)
        next_ready = 1'b1;
      else
        next_ready = noise.chance(out_ready_percent);
    endfunction

    // DONE MONITOR AND CORE-SIDE RESET CHECKS, once per clk_core edge
    // Every cycle of done is held to the model of the done port. A pulse that the model does not give
    // must be the done of the oldest run, once its words have left, and starts a pulse of the model.
    function void core_edge(bit in_reset, logic done);
      bit request;
      bit request_known;
      done_level_t expected;
      done_level_t level;
      bit starts;
      core_cycles++;
      if (core_since_event < 1000000)
        core_since_event++;
      core_samples = {core_samples[6:0], in_reset};

      // A raw reset edge at the time of a clk_core edge may be sampled either way.
      reset_moved = {reset_moved[6:0], 1'b0};
      foreach (reset_changes[k]) begin
        if (reset_changes[k] == $realtime)
          reset_moved[0] = 1'b1;
        if (reset_changes[k] == previous_core_edge)
          reset_moved[1] = 1'b1;
      end
      reset_changes.delete();

      if (in_reset) begin
        core_exit_wait = 3;
        core_exit_time = 1.0e12;
      end else if (core_exit_wait > 0) begin
        core_exit_wait--;
        if (core_exit_wait == 0)
          core_exit_time = $realtime;
      end
      if (monitors_on) begin
        // The register saw a request at the last edge when the first flop of the synchronizer took the
        // raw reset, three edges ago.
        request = core_samples[3];
        request_known = !reset_moved[3];
        expected = done_port.next(request && request_known);
        starts = 1'b0;
        level = DONE_LOW;

        // A done in the first cycles of a reset may belong to a run whose last word left the egress FIFO
        // just before it, and whose words the closing port may then cut.
        if (core_since_event > 8)
          cut_run_end.delete();
        if (done === 1'b1 && expected == DONE_LOW) begin
          if (request && request_known)
            fail("done is high while a reset request is seen");
          else if (previous_done && !(run_end.size() > 0 && word_count >= run_end[0])) begin
            if (pulse_length == dsl_done_port::pulse_cycles(pulse_level != DONE_LOW && !pulse_cut))
              fail($sformatf("done is high for %0d cycles, where the model gives %0d", pulse_length + 1,
                             pulse_length));
          end else begin
            if (previous_done)
              fail("the pulse of a run starts in the cycle after the previous pulse, with no low cycle between");
            starts = 1'b1;
            level = run_done_edge();
          end
        end else if (done !== 1'b1 && expected == DONE_HIGH && request_known)
          fail("done falls after one cycle, where long_done set in its first cycle gives two");

        // The request that dropped a second cycle is known only when the raw reset was clear of the edge.
        if (done_port.first_cycle && done_port.second_cycle != DONE_LOW && request) begin
          if (request_known)
            pulse_cut = 1'b1;
          else
            pulse_level = DONE_EITHER;
        end
        if (starts) begin
          end_pulse();
          pulse_open = 1'b1;
          pulse_level = level;
          pulse_cut = 1'b0;
          pulse_length = 0;
          pulse_first_cycle = core_cycles - 1;
          pulse_first_edge = previous_core_edge;
          sampler_seen = '{1'b0, 1'b0};
        end
        if (done === 1'b1) begin
          pulse_length++;
          sampler_seen[core_cycles % 2] = 1'b1;
        end else
          end_pulse();
        done_port.cycle(starts, level);
      end
      previous_done = done === 1'b1;
      previous_core_edge = $realtime;
    endfunction

    // The run's done, the pulse of release 1.3: the done of the oldest pending run, or of a run cut by the
    // last reset. It returns long_done in force in the pulse's first cycle.
    function done_level_t run_done_edge();
      done_level_t level;
      longint slack;
      if (cut_run_end.size() > 0) begin
        if (cut_word_count + 2 < cut_run_end[0])
          fail($sformatf("done %0d core cycles into a reset, for a run cut %0d words short", core_since_event,
                         cut_run_end[0] - cut_word_count));
        void'(cut_run_end.pop_front());
        return pulse_setting(-1);
      end
      if (run_end.size() == 0) begin
        fail("done with no run pending");
        return pulse_setting(-1);
      end
      slack = (ready_high_edges >= 6 && core_since_event > 12) ? 0 : 2;
      if (word_count + slack < run_end[0])
        fail($sformatf("done with %0d words of the run still to leave", run_end[0] - word_count));
      level = pulse_setting(run_packet[0]);
      void'(run_end.pop_front());
      confirmed_packets = run_packet.pop_front() + 1;
      last_done_cycle = core_cycles;
      last_done_time = $realtime;
      dones++;
      return level;
    endfunction

    // The node's event unit samples done at every second clk_core edge. The bench's sampler does so at
    // both phases: each must see a two-cycle pulse, and one of them misses a one-cycle pulse.
    function void end_pulse();
      if (!pulse_open)
        return;
      pulse_open = 1'b0;
      if (record_pulses) begin
        pulse_start.push_back(pulse_first_cycle);
        pulse_time.push_back(pulse_first_edge);
        pulse_cycles.push_back(pulse_length);
      end
      if (pulse_cut)
        cut_pulses++;
      else if (pulse_level == DONE_EITHER)
        unknown_pulses++;
      else if (pulse_level == DONE_HIGH) begin
        long_pulses++;
        for (int phase = 0; phase < 2; phase++)
          if (!sampler_seen[phase])
            fail($sformatf("the half-rate sampler at phase %0d missed a two-cycle pulse", phase));
      end else begin
        short_pulses++;
        if (sampler_seen[0] && sampler_seen[1])
          fail("the half-rate sampler saw a one-cycle pulse at both phases");
        else
          sampler_misses[sampler_seen[0] ? 1 : 0]++;
      end
    endfunction

    // LONG_DONE IN FORCE
    // A pulse takes long_done in force in its first cycle. Every configuration ahead of the run has taken
    // effect by then, and one behind it may have, because it waits only until the run's last word is in
    // the egress FIFO.
    function done_level_t pulse_setting(int packet);
      while (config_packets.size() > 0 && config_packets[0] < packet) begin
        void'(config_packets.pop_front());
        long_done_now = config_long_done.pop_front();
        long_done_unknown = 1'b0;
      end
      if (long_done_unknown)
        return DONE_EITHER;
      foreach (config_long_done[k])
        if (config_long_done[k] != long_done_now)
          return DONE_EITHER;
      return long_done_now ? DONE_HIGH : DONE_LOW;
    endfunction

    // for a test that has waited until every configuration sent has taken effect
    function void settle_configs();
      while (config_packets.size() > 0) begin
        void'(config_packets.pop_front());
        long_done_now = config_long_done.pop_front();
        long_done_unknown = 1'b0;
      end
    endfunction

    // A core reset clears long_done. A fabric reset keeps it, and a configuration that it cut may or may
    // not have taken effect.
    function void reset_setting(bit core_was_reset);
      if (core_was_reset) begin
        long_done_now = 1'b0;
        long_done_unknown = 1'b0;
      end else
        foreach (config_long_done[k])
          if (config_long_done[k] != long_done_now)
            long_done_unknown = 1'b1;
      config_packets.delete();
      config_long_done.delete();
    endfunction

    // PACKETS
    function int new_packet(packet_kind_t kind, int bank, int first, int count);
      packet_kind.push_back(kind);
      packet_bank.push_back(bank);
      packet_first.push_back(first);
      packet_count.push_back(count);
      packet_resend.push_back(1'b1);
      return packet_kind.size() - 1;
    endfunction

    function void queue_beat(logic [255:0] data, bit first, bit header, int packet);
      beat_t beat;
      beat.data = data;
      beat.first = first;
      beat.header = header;
      beat.packet = 32'(packet);
      beat.idle = (idle_percent > 0 && rng.chance(idle_percent)) ? 8'(1 + rng.below(3)) : 8'd0;
      ingress_queue.push_back(beat);
    endfunction

    function void send_config(config_t cfg);
      int packet;
      packet = new_packet(PACKET_CONFIG, 0, 0, 0);
      queue_beat(config_header(cfg), 1'b1, 1'b1, packet);
      engine_config = cfg;
      config_packets.push_back(packet);
      config_long_done.push_back(cfg.long_done);
    endfunction

    function logic [127:0] image_row(bit is_link, int bank, int row);
      return is_link ? block.link[bank][row % 256] : block.spinor[bank][row % 256];
    endfunction

    // rows are taken from the block image as it is now
    function void send_load(bit is_link, int bank, int first, int count);
      int packet;
      packet = new_packet(is_link ? PACKET_LINK : PACKET_SPINOR, bank, first, count);
      queue_beat(load_header(is_link, bank, first, count), 1'b1, 1'b1, packet);
      for (int j = 0; 2 * j < count; j++) begin
        logic [127:0] low;
        logic [127:0] high;
        bit flag;
        low = image_row(is_link, bank, first + 2 * j);
        high = (2 * j + 1 < count) ? image_row(is_link, bank, first + 2 * j + 1) : rng.bits128();
        flag = payload_first_percent > 0 && rng.chance(payload_first_percent);
        queue_beat({high, low}, flag, 1'b0, packet);
      end
    endfunction

    function void send_run(bit parity, selection_t selection = SELECT_TWIST);
      int packet;
      logic [255:0] header;
      packet = new_packet(PACKET_RUN, int'(parity), 0, 0);
      header = run_header(parity, selection);
      if (run_filler) begin
        logic [255:0] filler;
        filler = {rng.bits128(), rng.bits128()};
        header[255:7] = filler[255:7];
      end
      queue_beat(header, 1'b1, 1'b1, packet);
      if (prove_selection)
        prove_run_ends(parity);
      dsl_model::run_words(engine_config, block, parity, expected_words, selection);
      run_end.push_back(word_count + longint'(expected_words.size()));
      run_packet.push_back(packet);
    endfunction

    // A selection that acts one beat early or late shows only where the first beat of a run, or its
    // last, gives another word under the neighbouring run's selection, so the data must make them differ.
    function void prove_run_ends(bit parity);
      logic [5:0][127:0] first [3];
      logic [5:0][127:0] last [3];
      int last_site;
      last_site = dsl_model::output_sites(engine_config) - 1;
      for (int k = 0; k < 3; k++) begin
        first[k] = dsl_model::site_words(engine_config, block, parity, 0, selection_t'(k));
        last[k] = dsl_model::site_words(engine_config, block, parity, last_site, selection_t'(k));
      end
      for (int j = 0; j < 3; j++)
        for (int k = j + 1; k < 3; k++) begin
          if (first[j][0][63:0] == first[k][0][63:0])
            fail($sformatf("the first beat of run packet %0d is the same under selections %0d and %0d",
                           packet_kind.size() - 1, j, k));
          if (last[j][5][127:64] == last[k][5][127:64])
            fail($sformatf("the last beat of run packet %0d is the same under selections %0d and %0d",
                           packet_kind.size() - 1, j, k));
        end
      proved_runs++;
    endfunction

    function void send_other(int kind);
      int packet;
      logic [255:0] header;
      packet = new_packet(PACKET_OTHER, kind, 0, 0);
      header = '0;
      header[3:0] = 4'(kind);
      queue_beat(header, 1'b1, 1'b1, packet);
    endfunction

    // every spinor row that a run of either parity reads, and every link row
    function void load_block(config_t cfg);
      int rows;
      rows = dsl_model::largest_row(cfg) + 1;
      for (int b = 0; b < 8; b++)
        send_load(1'b0, b, 0, rows);
      for (int d = 0; d < 4; d++)
        send_load(1'b1, d, 0, 6 * dsl_model::output_sites(cfg));
    endfunction

    function bit engine_idle();
      return ingress_queue.size() == 0 && !presenting && expected_words.size() == 0 && run_end.size() == 0;
    endfunction

    // clk_core cycles per output site from the first run header to the last done
    function real site_cycles(int first_packet, int sites);
      return real'(last_done_cycle - header_cycle[first_packet]) / real'(sites);
    endfunction

    // RESETS
    // At the first assertion the sender either keeps its beat valid (a sender that is not reset)
    // or drops it. A held packet must be a load; the rest of it is replaced by beats that look like
    // load headers, which would damage a bank if the engine took one as a header.
    function void cut_ingress(bit sender_holds);
      int keep;
      beat_t kept [$];
      keep = -1;
      if (sender_holds) begin
        if (presenting)
          keep = int'(presented.packet);
        else if (ingress_queue.size() > 0 && !ingress_queue[0].header)
          keep = int'(ingress_queue[0].packet);
        if (keep >= 0 && packet_kind[keep] != PACKET_SPINOR && packet_kind[keep] != PACKET_LINK)
          keep = -1;
      end
      foreach (ingress_queue[k])
        if (int'(ingress_queue[k].packet) == keep) begin
          beat_t beat;
          beat = ingress_queue[k];
          if (!beat.header) begin
            beat.data = load_header(1'b0, damage_bank, damage_row, 6);
            beat.first = 1'b0;
          end
          kept.push_back(beat);
        end
      ingress_queue = kept;
      if (keep < 0 || (presenting && int'(presented.packet) != keep))
        sender_in_reset = 1'b1;
    endfunction

    // Whatever was in flight is lost: words, runs and their dones.
    function void flush_expected();
      cut_run_end = run_end;
      cut_word_count = word_count;
      word_count += longint'(expected_words.size());
      expected_words.delete();
      run_end.delete();
      run_packet.delete();
    endfunction

    // Queue what the reset lost, then a run to check. Every packet after the last confirmed run is
    // taken as lost, since it may have been cut or dropped.
    function void queue_recovery(bit core_was_reset, bit check_defaults, int parity = -1);
      bit config_lost;
      int first_uncertain;
      int last_packet;
      first_uncertain = confirmed_packets;
      last_packet = packet_kind.size();
      config_lost = 1'b0;
      for (int p = first_uncertain; p < last_packet; p++)
        if (packet_kind[p] == PACKET_CONFIG)
          config_lost = 1'b1;
      if (core_was_reset)
        engine_config = default_config();
      for (int p = first_uncertain; p < last_packet; p++)
        if ((packet_kind[p] == PACKET_SPINOR || packet_kind[p] == PACKET_LINK) && packet_resend[p])
          send_load(packet_kind[p] == PACKET_LINK, packet_bank[p], packet_first[p], packet_count[p]);
      if (core_was_reset && check_defaults)
        send_run(rng.chance(50));
      if (core_was_reset || config_lost) begin
        send_config(wanted_config);
        config_resends++;
      end
      send_run((parity < 0) ? rng.chance(50) : 1'(parity));
    endfunction

    function void start_series();
      word_time.delete();
      out_ready_held = 1'b0;
      record_words = 1'b1;
    endfunction

    // THROUGHPUT BREAKDOWN
    // The schedule model gives every site's slot and its stalls. The egress port shows when each site's
    // first word was taken, which follows beat 1 of the site by a fixed latency plus up to one clk_fab
    // period, so the modeled span from the second site to each later one must match the ports within
    // one clk_fab period. The first site's slot and stalls count as fill, with the pipeline latency
    // ahead of it and behind the last site.
    function void stall_breakdown(config_t cfg, int runs, int first_packet, string prefix, real core_period,
                                  real fab_period);
      dsl_schedule model;
      dsl_schedule open_banks;
      int sites;
      int slots;
      int conflict_sites;
      int conflict_stalls;
      int model_span;
      int total;
      int fill_drain;
      int committed_worst;
      real port_span;
      real worst;
      real residual;
      real tolerance;

      model = new(dsl_pkg::MULTIPLIERS);
      open_banks = new(dsl_pkg::MULTIPLIERS);
      open_banks.unlimited_banks = 1'b1;
      for (int r = 0; r < runs; r++) begin
        model.add_run(cfg, 1'(r % 2));
        open_banks.add_run(cfg, 1'(r % 2));
      end
      model.run();
      open_banks.run();
      sites = model.sites();
      slots = sites * model.period();
      conflict_sites = dsl_model::conflict_sites(cfg, 1'b0) + dsl_model::conflict_sites(cfg, 1'b1);
      conflict_stalls = model.steady_stalls() - open_banks.steady_stalls();
      total = int'(last_done_cycle - header_cycle[first_packet]);
      if (word_time.size() != 6 * sites) begin
        fail($sformatf("%0d words timed for a series of %0d sites", word_time.size(), sites));
        return;
      end

      // every site against the ports
      tolerance = fab_period / core_period + 0.01;
      worst = 0.0;
      for (int n = 1; n < sites; n++) begin
        real difference;
        difference = (word_time[6 * n] - word_time[6]) / core_period
                     - real'(model.beat_edge[n] - model.beat_edge[1]);
        if (difference < 0.0)
          difference = -difference;
        if (difference > worst)
          worst = difference;
        if (difference > tolerance)
          fail($sformatf("%ssite %0d: first word %0.2f core cycles after site 1's, the model gives %0d", prefix, n,
                         (word_time[6 * n] - word_time[6]) / core_period, model.beat_edge[n] - model.beat_edge[1]));
      end
      model_span = model.beat_edge[sites - 1] - model.beat_edge[1];
      port_span = (word_time[6 * sites - 6] - word_time[6]) / core_period;

      // Room in the egress FIFO: a site may start only with room for its words and those in flight. Site n
      // started no earlier than its modeled distance from the first site after the header, and by then
      // the core side knew of every word that the port shows taken three clk_fab periods before.
      committed_worst = 0;
      for (int n = 0; n < sites; n++) begin
        real latest_seen;
        int taken;
        latest_seen = header_time[first_packet]
                      + real'(model.start_edge[n] - model.start_edge[0]) * core_period - 3.0 * fab_period;
        taken = 0;
        while (taken < word_time.size() && word_time[taken] <= latest_seen)
          taken++;
        if (6 * n - taken > committed_worst)
          committed_worst = 6 * n - taken;
      end

      fill_drain = total - slots - conflict_stalls;
      residual = port_span - real'(model_span);
      $display("FIGURE %sseries_cycles %0d", prefix, total);
      $display("FIGURE %sslot_cycles %0d", prefix, slots);
      $display("FIGURE %sconflict_sites %0d", prefix, conflict_sites);
      $display("FIGURE %sstall_conflict_cycles %0d", prefix, conflict_stalls);
      $display("FIGURE %sstall_backpressure_cycles %0d", prefix, 0);
      $display("FIGURE %sstall_link_cycles %0d", prefix, 0);
      $display("FIGURE %sfill_drain_cycles %0d", prefix, fill_drain);
      $display("%sbreakdown: %0d cycles = %0d in slots of %0d sites + %0d conflict stall + %0d fill and drain",
               prefix, total, slots, sites, conflict_stalls, fill_drain);
      $display("%sbreakdown: %0d of %0d output sites put two or more tiles on one bank", prefix, conflict_sites,
               2 * dsl_model::output_sites(cfg));
      $display("%sbreakdown: first words span %0.2f cycles at the port, %0d in the model; worst site %0.2f, residual %0.2f, tolerance %0.2f",
               prefix, port_span, model_span, worst, residual, tolerance);
      $display("%sbreakdown: at most %0d words stored or in flight when a site starts", prefix, committed_worst);
      if (conflict_sites == 0) begin
        $error("%sthe mapping gives no site on which two tiles read one bank", prefix);
        fail("no conflict site");
      end
      if (residual > tolerance || residual < -tolerance || worst > tolerance) begin
        $error("%sthe parts add up to %0.2f cycles against %0d measured", prefix, real'(total) - residual, total);
        fail("the stall breakdown does not add up");
      end
      if (out_ready_held || committed_worst + 6 > 128) begin
        $error("%sthe egress FIFO may have run short of room, which the model leaves out", prefix);
        fail("back-pressure not excluded");
      end
      if (open_banks.steady_stalls() != 0)
        $display("%sbreakdown: %0d stall cycles remain with every bank open, counted as fill", prefix,
                 open_banks.steady_stalls());
    endfunction

    // Recovery in a sweep: a load of new rows for a site that the checking run reads comes first, then
    // what the reset may have cut, and the configuration after a core reset. A run follows only at the
    // end of a group of trials; the loads of the group hold different sites, so that the run finds any
    // of them that was lost.
    function void queue_sweep_recovery(bit core_was_reset, bit with_run, bit check_defaults, bit parity,
                                       int bank, int row);
      bit config_lost;
      int last_packet;
      last_packet = packet_kind.size();
      config_lost = 1'b0;
      for (int p = confirmed_packets; p < last_packet; p++)
        if (packet_kind[p] == PACKET_CONFIG)
          config_lost = 1'b1;
      for (int r = row; r < row + 6; r++)
        block.spinor[bank][r] = header_like(rng.row(1024, 0), r - row);
      send_load(1'b0, bank, row, 6);
      for (int p = confirmed_packets; p < last_packet; p++)
        if ((packet_kind[p] == PACKET_SPINOR || packet_kind[p] == PACKET_LINK) && packet_resend[p])
          send_load(packet_kind[p] == PACKET_LINK, packet_bank[p], packet_first[p], packet_count[p]);
      if (core_was_reset)
        engine_config = default_config();
      if (core_was_reset && with_run && check_defaults)
        send_run(parity);
      if (core_was_reset || config_lost) begin
        send_config(wanted_config);
        config_resends++;
      end
      if (with_run)
        send_run(parity);
    endfunction

    // A row that starts a payload beat reads as a load header into the damage site, so that a payload
    // beat which the engine takes as a header after a reset shows in the next run.
    function logic [127:0] header_like(logic [127:0] row, int offset);
      logic [255:0] header;
      header = load_header(1'b0, damage_bank, damage_row, 6);
      if (offset % 2 == 0)
        row[24:0] = header[24:0];
      return row;
    endfunction

    // source sites that a run of the parity reads, away from the rows given and the damage site
    function void fresh_sites(config_t cfg, bit parity, int avoid_bank, int avoid_first, int avoid_count,
                              ref int banks [$], ref int rows [$]);
      banks.delete();
      rows.delete();
      for (int s = 0; s < dsl_model::output_sites(cfg); s++)
        for (int d = 0; d < 8; d++) begin
          coord_t box;
          int bank;
          int row;
          bit taken;
          box = dsl_model::neighbor_box(dsl_model::output_site(cfg, parity, s), 3'(d));
          bank = dsl_model::site_bank(cfg, box);
          row = dsl_model::site_row(cfg, box);
          taken = (bank == avoid_bank && row + 6 > avoid_first && row < avoid_first + avoid_count)
                  || (bank == damage_bank && row == damage_row);
          foreach (banks[k])
            if (banks[k] == bank && rows[k] == row)
              taken = 1'b1;
          if (!taken) begin
            banks.push_back(bank);
            rows.push_back(row);
          end
        end
    endfunction

    // HELPERS
    function config_t random_config(logic [3:0] extent4, bit plain_map, int shift);
      config_t cfg;
      cfg = default_config();
      cfg.extent4 = extent4;
      cfg.plain_map = plain_map;
      cfg.shift = 4'(shift);
      cfg.twist = rng.component(32768, 10);
      for (int j = 0; j < 8; j++)
        cfg.phase[j] = 2'(rng.below(4));
      for (int i = 7; i > 0; i--) begin
        int k;
        logic [2:0] code;
        k = rng.below(i + 1);
        code = cfg.direction[i];
        cfg.direction[i] = cfg.direction[k];
        cfg.direction[k] = code;
      end
      return cfg;
    endfunction

    // a site that runs read, in another bank than the one given, for the damage beats
    function void pick_damage_site(config_t cfg, int avoid_bank, bit parity = 1'b0);
      for (int d = 7; d >= 0; d--) begin
        coord_t box;
        box = dsl_model::neighbor_box(dsl_model::output_site(cfg, parity, 0), 3'(d));
        if (dsl_model::site_bank(cfg, box) != avoid_bank) begin
          damage_bank = dsl_model::site_bank(cfg, box);
          damage_row = dsl_model::site_row(cfg, box);
          return;
        end
      end
    endfunction

    // the sixteen rows of one bank that hold the most rows a run of the parity reads
    function void read_rows(config_t cfg, bit parity, output int bank, output int first);
      bit read [8][256];
      int best;
      for (int b = 0; b < 8; b++)
        for (int r = 0; r < 256; r++)
          read[b][r] = 1'b0;
      for (int s = 0; s < dsl_model::output_sites(cfg); s++)
        for (int d = 0; d < 8; d++) begin
          coord_t box;
          box = dsl_model::neighbor_box(dsl_model::output_site(cfg, parity, s), 3'(d));
          for (int r = 0; r < 6; r++)
            read[dsl_model::site_bank(cfg, box)][dsl_model::site_row(cfg, box) + r] = 1'b1;
        end
      best = -1;
      for (int b = 0; b < 8; b++)
        for (int start = 0; start + 16 <= 256; start += 2) begin
          int count;
          count = 0;
          for (int r = start; r < start + 16; r++)
            count += int'(read[b][r]);
          if (count > best) begin
            best = count;
            bank = b;
            first = start;
          end
        end
    endfunction

    // the specification's table of bank use, for every legal shape
    function void check_bank_use();
      logic [3:0] shapes [11];
      shapes = '{4'b0000, 4'b1000, 4'b0100, 4'b1100, 4'b0010, 4'b1010, 4'b0110, 4'b0001, 4'b1001, 4'b0101, 4'b0011};
      foreach (shapes[k]) begin
        config_t cfg;
        int bound;
        cfg = default_config();
        cfg.extent4 = shapes[k];
        bound = ($countones(shapes[k]) == 2) ? 251 : 179;
        for (int parity = 0; parity < 2; parity++) begin
          int most;
          int fewest;
          most = dsl_model::most_tiles_on_bank(cfg, 1'(parity));
          fewest = dsl_model::fewest_banks(cfg, 1'(parity));
          if (most > 2)
            fail($sformatf("extents %b parity %0d: %0d tiles on one bank", shapes[k], parity, most));
          if (fewest < 5)
            fail($sformatf("extents %b parity %0d: neighbors in only %0d banks", shapes[k], parity, fewest));
          if (dsl_model::mapping_collisions(cfg, 1'(parity)) != 0)
            fail($sformatf("extents %b parity %0d: two source sites share a row", shapes[k], parity));
          cfg.plain_map = 1'b1;
          if (dsl_model::mapping_collisions(cfg, 1'(parity)) != 0)
            fail($sformatf("extents %b parity %0d: the plain mapping puts two source sites on one row",
                           shapes[k], parity));
          cfg.plain_map = 1'b0;
        end
        if (dsl_model::largest_row(cfg) > bound)
          fail($sformatf("extents %b: row %0d is read, over the table's %0d", shapes[k],
                         dsl_model::largest_row(cfg), bound));
        if (6 * dsl_model::output_sites(cfg) > 192)
          fail($sformatf("extents %b: links need more than 192 rows", shapes[k]));
      end
    endfunction
  endclass

endpackage

module dsl_engine_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import dsl_model_pkg::*;
  import dsl_bench_pkg::*;

  // PORTS
  logic         clk_core = 1'b0;
  logic         clk_fab = 1'b0;
  logic         rst_core_n = 1'b0;
  logic         rst_fab_n = 1'b0;
  logic         in_valid = 1'b0;
  logic         in_first = 1'b0;
  logic [255:0] in_data = '0;
  logic         in_ready;
  logic         out_valid;
  logic [127:0] out_data;
  logic         out_ready = 1'b0;
  logic         done;
  logic         scan_en = 1'b0;
  logic [19:0]  scan_in = '0;
  logic [19:0]  scan_out;

  dsl_engine dut (
    .clk_core   (clk_core),
    .clk_fab    (clk_fab),
    .rst_core_n (rst_core_n),
    .rst_fab_n  (rst_fab_n),
    .in_valid   (in_valid),
    .in_first   (in_first),
    .in_data    (in_data),
    .in_ready   (in_ready),
    .out_valid  (out_valid),
    .out_data   (out_data),
    .out_ready  (out_ready),
    .done       (done),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // SETTINGS
  real      core_period = 0.889;
  real      fab_period = 1.333;
  real      reset_length = 5.332;
  real      time_scale = 1.0;         // timeouts and reset offsets grow with the core period
  int       seed = 1;
  string    test_name = "workload";
  dsl_bench bench = null;

  // The shift-mode reset run clocks both domains at 10 ns, whatever period the command line gives.
  function automatic bit shift_clocks();
    return $test$plusargs("test=reset_shift");
  endfunction

  function automatic real core_period_setting();
    real period;
    if (shift_clocks())
      return 10.0;
    if (!$value$plusargs("period_ns=%f", period))
      period = 0.889;
    return period;
  endfunction

  // CLOCKS
  real      fab_stretch = 0.0;        // added once to the next low phase of clk_fab
  real      last_core_rise = 0.0;
  real      last_fab_rise = 0.0;

  initial begin
    real period;
    real high;
    period = core_period_setting();
    high = $floor(period * 500.0) / 1000.0;
    forever begin
      #(period - high) clk_core = 1'b1;
      last_core_rise = $realtime;
      #(high) clk_core = 1'b0;
    end
  end

  // The fabric clock starts at an offset taken from the seed, so runs see different phases.
  initial begin
    int seed_value;
    real period;
    real high;
    seed_value = 1;
    void'($value$plusargs("seed=%d", seed_value));
    period = shift_clocks() ? 10.0 : 1.333;
    high = $floor(period * 500.0) / 1000.0;
    #(0.101 + 0.001 * ((seed_value * 397) % (shift_clocks() ? 9800 : 1200)));
    forever begin
      clk_fab = 1'b1;
      last_fab_rise = $realtime;
      #(high);
      clk_fab = 1'b0;
      #(period - high);
      if (fab_stretch > 0.0) begin
        #(fab_stretch);
        fab_stretch = 0.0;
      end
    end
  end

  // PORT DRIVERS AND MONITORS
  always @(posedge clk_fab)
    if (bench != null) begin
      logic next_valid;
      logic next_first;
      logic [255:0] next_data;
      logic next_ready;
      bench.ingress_edge(in_valid, in_ready, next_valid, next_first, next_data);
      bench.egress_edge(!rst_core_n || !rst_fab_n, in_ready, out_valid, out_data, out_ready, next_ready);
      in_valid <= next_valid;
      in_first <= next_first;
      in_data <= next_data;
      out_ready <= next_ready;
    end

  always @(posedge clk_core)
    if (bench != null)
      bench.core_edge(!rst_core_n || !rst_fab_n, done);

  always @(rst_core_n or rst_fab_n)
    if (bench != null)
      bench.reset_changes.push_back($realtime);

  task automatic finish_test();
    if (bench.errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL (%0d errors)", bench.errors);
    $finish;
  endtask

  // WAITING
  task automatic wait_idle(real timeout_ns);
    real deadline;
    deadline = $realtime + timeout_ns * time_scale;
    while (!bench.engine_idle()) begin
      @(posedge clk_core);
      if ($realtime > deadline) begin
        bench.fail($sformatf("timeout: %0d words and %0d runs still expected, %0d beats unsent",
                             bench.expected_words.size(), bench.run_end.size(), bench.ingress_queue.size()));
        finish_test();
      end
    end
  endtask

  task automatic wait_words(longint count, real timeout_ns);
    real deadline;
    deadline = $realtime + timeout_ns * time_scale;
    while (bench.words_received < count) begin
      @(posedge clk_fab);
      if ($realtime > deadline) begin
        bench.fail($sformatf("timeout waiting for egress word %0d", count));
        finish_test();
      end
    end
  endtask

  task automatic wait_header(int packet, real timeout_ns);
    real deadline;
    deadline = $realtime + timeout_ns * time_scale;
    while (bench.last_header < packet) begin
      @(posedge clk_fab);
      if ($realtime > deadline) begin
        bench.fail($sformatf("timeout waiting for packet %0d to be accepted", packet));
        finish_test();
      end
    end
  endtask

  task automatic wait_until(real time_ns);
    if (time_ns > $realtime)
      #(time_ns - $realtime);
  endtask

  // RESETS
  // Each reset starts at its offset from now and lasts its length; a length of zero leaves it alone.
  task automatic reset_engine(real core_start, real core_length, real fab_start, real fab_length,
                              bit sender_holds);
    bench.cut_ingress(sender_holds);
    fork
      if (core_length > 0.0) begin
        #(core_start);
        rst_core_n = 1'b0;
        bench.core_since_event = 0;
        #(core_length);
        rst_core_n = 1'b1;
      end
      if (fab_length > 0.0) begin
        #(fab_start);
        rst_fab_n = 1'b0;
        bench.core_since_event = 0;
        #(fab_length);
        rst_fab_n = 1'b1;
      end
    join
    bench.sender_in_reset = 1'b0;
    bench.flush_expected();
    bench.reset_setting(core_length > 0.0);
    bench.resets++;
    bench.awaiting_reopen = 1'b1;
    bench.reopen_edges = 0;
  endtask

  // kind 0 resets the core, 1 the fabric, 2 both, overlapping in a different way for each variant
  task automatic reset_kind(int kind, bit sender_holds, int variant);
    real core_start;
    real fab_start;
    core_start = 0.0;
    fab_start = 0.0;
    if (kind == 2 && variant % 3 == 1)
      fab_start = 0.37 * real'(variant % 7) * time_scale;
    else if (kind == 2 && variant % 3 == 2)
      core_start = 0.53 * real'(variant % 5) * time_scale;
    reset_engine(core_start, (kind == 1) ? 0.0 : reset_length, fab_start, (kind == 0) ? 0.0 : reset_length,
                 sender_holds);
  endtask

  // The first packet of the recovery is valid at the first fabric edge after the reset ends.
  task automatic recover(bit core_was_reset, bit check_defaults, int parity = -1);
    bench.queue_recovery(core_was_reset, check_defaults, parity);
    wait_idle(20000.0);
  endtask

  // PHASE SWEEPS
  // Each trial sets the phase of clk_fab against clk_core, sends traffic with one tracked transfer
  // across a FIFO, and applies a reset of the minimum length whose assertion, or whose release, lies
  // at one step of a window around that transfer. The ingress window runs from one clk_fab cycle
  // ahead of the tracked beat's push to four clk_core cycles after it, the egress window from four
  // clk_fab cycles ahead of the tracked word's pop to a quarter clk_core cycle after it.
  int       sweep_trials [2][2];      // direction (ingress, egress) and the edge moved (assertion, release)
  int       sweep_phases = 0;
  int       sweep_total_trials = 0;
  int       sweep_late_words = 0;     // tracked words taken away from their calibrated edge
  int       sweep_words_seen = 0;
  int       sweep_late_headers = 0;   // tracked loads whose header was not taken at its edge
  int       sweep_headers_seen = 0;
  real      egress_latency = 0.0;     // run header accepted to its seventh word taken
  int       group_size = 8;           // trials between checking runs
  int       settle_cycles = 16;       // clk_core cycles for a load to be written after its last beat

  // The next rising edge of clk_fab is moved to lie the offset after a rising edge of clk_core. The
  // task returns at the falling edge ahead of it and gives the time of the moved edge.
  task automatic set_fab_phase(real offset, output real next_rise);
    real natural;
    real target;
    @(posedge clk_fab);
    natural = last_fab_rise + fab_period;
    target = last_core_rise + core_period * $ceil((natural - offset - last_core_rise) / core_period) + offset;
    if (target < natural)
      target = target + core_period;
    fab_stretch = $floor((target - natural) * 1000.0 + 0.5) / 1000.0;
    next_rise = natural + fab_stretch;
    @(negedge clk_fab);
  endtask

  // signed distance to the nearest rising edge of a clock
  function automatic real edge_distance(real when, real rise, real period);
    real phase;
    phase = when - rise - period * $floor((when - rise) / period);
    return (phase > period / 2.0) ? phase - period : phase;
  endfunction

  // A reset edge on a rising clock edge would race the synchronizer in simulation, so the reset is
  // moved 2 ps off any edge that its assertion or its release meets.
  function automatic real clear_of_edges(real assertion, real fab_rise);
    for (int pass = 0; pass < 4; pass++)
      for (int k = 0; k < 4; k++) begin
        real distance;
        distance = edge_distance(assertion + ((k % 2 == 1) ? reset_length : 0.0),
                                 (k < 2) ? last_core_rise : fab_rise, (k < 2) ? core_period : fab_period);
        if (distance > -0.0015 && distance < 0.0015)
          assertion = assertion - distance + ((distance < 0.0) ? -0.002 : 0.002);
      end
    return assertion;
  endfunction

  // a little under a quarter of the faster clock, so that a 2 ps move keeps every step within it
  function automatic real sweep_step();
    return 0.97 * ((core_period < fab_period) ? core_period : fab_period) / 4.0;
  endfunction

  function automatic int window_points(int direction);
    real width;
    width = (direction == 0) ? fab_period + 4.0 * core_period : 4.0 * fab_period + core_period / 4.0;
    return int'($ceil(width / sweep_step())) + 1;
  endfunction

  function automatic real window_start(int direction);
    return (direction == 0) ? -fab_period : -4.0 * fab_period;
  endfunction

  // egress latency at this phase, from a run with no reset
  task automatic calibrate_egress(real offset);
    real next_rise;
    int packet;
    set_fab_phase(offset, next_rise);
    packet = bench.packet_kind.size();
    bench.watch_word = bench.words_received + 6;
    bench.send_run(1'b0);
    wait_idle(20000.0);
    if (bench.header_time[packet] > next_rise + fab_period + 0.001 || bench.header_time[packet] < next_rise + fab_period - 0.001)
      bench.fail($sformatf("run header taken at %0.3f ns, expected %0.3f", bench.header_time[packet],
                           next_rise + fab_period));
    egress_latency = bench.watch_time - bench.header_time[packet];
  endtask

  task automatic sweep_trial(int kind, int direction, int moved, real offset, real step_time, int index,
                             bit parity, int bank, int first, int fresh_bank, int fresh_row, bit with_run);
    real next_rise;
    real reference;
    real assertion;
    int packet;
    bit holds;
    holds = index % 2 == 1;
    set_fab_phase(offset, next_rise);
    packet = bench.packet_kind.size();
    if (direction == 0) begin
      // sixteen rows that the bank already holds, so a cut load needs no resend; payload beat 5 is
      // pushed at the seventh edge after the header is offered
      bench.send_load(1'b0, bank, first, 16);
      bench.packet_resend[packet] = 1'b0;
      reference = next_rise + 7.0 * fab_period;
    end else begin
      // a run whose seventh word is tracked, and a load into unused rows waiting behind it
      bench.watch_word = bench.words_received + 6;
      bench.watch_time = 0.0;
      bench.send_run(parity);
      for (int r = 200; r < 206; r++)
        bench.block.spinor[index % 8][r] = bench.header_like(bench.rng.row(1024, 0), r);
      bench.send_load(1'b0, index % 8, 200, 6);
      reference = next_rise + fab_period + egress_latency;
    end
    assertion = reference + step_time - ((moved == 1) ? reset_length : 0.0);
    assertion = clear_of_edges(assertion, next_rise);
    if ($test$plusargs("sweep_verbose"))
      $display("trial %0d: %s reset, clk_fab %0.3f ns after clk_core, %s, %s at %0.3f ns from the tracked %s at %0.3f ns",
               sweep_trials[0][0] + sweep_trials[0][1] + sweep_trials[1][0] + sweep_trials[1][1],
               (kind == 0) ? "core" : (kind == 1) ? "fabric" : "both", offset, (direction == 0) ? "ingress" : "egress",
               (moved == 0) ? "assertion" : "release", assertion - reference + ((moved == 1) ? reset_length : 0.0),
               (direction == 0) ? "push" : "pop", reference);
    wait_until(assertion);
    reset_engine(0.0, (kind == 1) ? 0.0 : reset_length, 0.0, (kind == 0) ? 0.0 : reset_length, holds);
    if (direction == 0 && bench.header_time.exists(packet)) begin
      sweep_headers_seen++;
      if (bench.header_time[packet] > next_rise + fab_period + 0.001
          || bench.header_time[packet] < next_rise + fab_period - 0.001)
        sweep_late_headers++;
    end
    if (direction == 1 && bench.watch_time > 0.0) begin
      sweep_words_seen++;
      if (bench.watch_time - bench.header_time[packet] > egress_latency + 0.001
          || bench.watch_time - bench.header_time[packet] < egress_latency - 0.001)
        sweep_late_words++;
    end

    // Without a run the loads are taken as written once their beats are in and the settling time has
    // passed, so that the next reset does not count them as cut.
    bench.queue_sweep_recovery(kind != 1, with_run, index % 16 == 5, parity, fresh_bank, fresh_row);
    wait_idle(20000.0);
    if (!with_run) begin
      repeat (settle_cycles) @(posedge clk_core);
      bench.confirmed_packets = bench.packet_kind.size();
    end
    sweep_trials[direction][moved]++;
  endtask

  // every step of both windows, for the assertion and for the release, at each phase offset
  task automatic reset_sweep(int kind, real offsets [$]);
    int bank;
    int first;
    int fresh_banks [$];
    int fresh_rows [$];
    int trial;
    bit parity;
    parity = 1'b1;
    bench.read_rows(bench.wanted_config, parity, bank, first);
    bench.pick_damage_site(bench.wanted_config, bank, parity);
    bench.fresh_sites(bench.wanted_config, parity, bank, first, 16, fresh_banks, fresh_rows);
    for (int r = first; r < first + 16; r++)
      bench.block.spinor[bank][r] = bench.header_like(bench.block.spinor[bank][r], r - first);
    bench.send_load(1'b0, bank, first, 16);
    bench.send_run(parity);
    wait_idle(20000.0);
    trial = 0;
    foreach (offsets[p]) begin
      calibrate_egress(offsets[p]);
      sweep_phases++;
      for (int direction = 0; direction < 2; direction++)
        for (int k = 0; k < window_points(direction); k++)
          for (int moved = 0; moved < 2; moved++) begin
            bit last;
            last = direction == 1 && k == window_points(direction) - 1 && moved == 1;
            sweep_trial(kind, direction, moved, offsets[p], window_start(direction) + real'(k) * sweep_step(),
                        k, parity, bank, first, fresh_banks[trial % fresh_banks.size()],
                        fresh_rows[trial % fresh_banks.size()], trial % group_size == group_size - 1 || last);
            trial++;
          end
    end
  endtask

  // phase offsets of clk_fab, evenly over its period
  function automatic void sweep_offsets(int count, real shift, output real offsets [$]);
    offsets.delete();
    for (int p = 0; p < count; p++)
      offsets.push_back(shift + real'(p) * fab_period / real'(count));
  endfunction

  // counts since the last report, which clears them
  task automatic report_sweep(string label, real offsets [$]);
    string phases;
    int trials;
    phases = "";
    foreach (offsets[p])
      phases = {phases, $sformatf(" %0.3f", offsets[p])};
    trials = sweep_trials[0][0] + sweep_trials[0][1] + sweep_trials[1][0] + sweep_trials[1][1];
    sweep_total_trials += trials;
    $display("%s sweep: %0d trials at %0d phase offsets (clk_fab after clk_core by%s ns), %0.3f ns steps",
             label, trials, sweep_phases, phases, sweep_step());
    $display("%s sweep: ingress %0d with the assertion moved and %0d with the release, egress %0d and %0d",
             label, sweep_trials[0][0], sweep_trials[0][1], sweep_trials[1][0], sweep_trials[1][1]);
    $display("%s sweep: ports reopened %0d to %0d clk_fab edges after a release; tracked header at its edge in %0d of %0d trials, tracked word in %0d of %0d",
             label, bench.reopen_fewest, bench.reopen_most, sweep_headers_seen - sweep_late_headers, sweep_headers_seen,
             sweep_words_seen - sweep_late_words, sweep_words_seen);
    foreach (sweep_trials[direction, moved])
      sweep_trials[direction][moved] = 0;
    sweep_phases = 0;
    sweep_late_words = 0;
    sweep_words_seen = 0;
    sweep_late_headers = 0;
    sweep_headers_seen = 0;
  endtask

  // TEST: WORKLOAD
  task automatic test_workload();
    int first;
    int sites;
    real cycles;
    real bound;
    real start_time;
    bench.wanted_config = bench.random_config(4'b0011, 1'b0, 5);
    bench.block.fill(bench.rng, 32768, 0);
    bench.send_config(bench.wanted_config);
    bench.load_block(bench.wanted_config);
    bench.send_run(1'b0);
    wait_idle(40000.0);

    // back-to-back runs on the resident block
    first = bench.packet_kind.size();
    sites = 0;
    bench.start_series();
    for (int r = 0; r < 6; r++) begin
      bench.send_run(1'(r % 2));
      sites += dsl_model::output_sites(bench.wanted_config);
    end
    wait_header(first, 1000.0);
    start_time = bench.last_header_time;
    wait_idle(40000.0);
    bench.record_words = 1'b0;

    cycles = bench.site_cycles(first, sites);
    bound = 1.1 * 36.0 / real'(dsl_pkg::MULTIPLIERS);
    $display("FIGURE site_cycles %0.3f", cycles);
    $display("FIGURE multipliers %0d", dsl_pkg::MULTIPLIERS);
    $display("FIGURE workload_start_ns %0.1f", start_time);
    $display("FIGURE workload_end_ns %0.1f", bench.last_done_time);
    $display("workload: %0d sites in %0d core cycles, bound %0.2f cycles a site",
             sites, bench.last_done_cycle - bench.header_cycle[first], bound);
    if (cycles > bound)
      bench.fail($sformatf("site_cycles %0.3f is over the bound %0.2f", cycles, bound));
    bench.stall_breakdown(bench.wanted_config, 6, first, "", core_period, fab_period);
  endtask

  // TEST: CONFLICT
  task automatic measure_runs(int runs, string prefix, output real cycles);
    int first;
    int sites;
    first = bench.packet_kind.size();
    sites = 0;
    bench.start_series();
    for (int r = 0; r < runs; r++) begin
      bench.send_run(1'(r % 2));
      sites += dsl_model::output_sites(bench.engine_config);
    end
    wait_idle(60000.0);
    bench.record_words = 1'b0;
    cycles = bench.site_cycles(first, sites);
    if (prefix != "")
      bench.stall_breakdown(bench.engine_config, runs, first, prefix, core_period, fab_period);
  endtask

  task automatic test_conflict();
    real plain_cycles;
    real skewed_cycles;
    int most;
    bench.wanted_config = bench.random_config(4'b1100, 1'b1, 5);
    most = dsl_model::most_tiles_on_bank(bench.wanted_config, 1'b0);
    if (dsl_model::most_tiles_on_bank(bench.wanted_config, 1'b1) > most)
      most = dsl_model::most_tiles_on_bank(bench.wanted_config, 1'b1);
    $display("conflict: the plain mapping of 2x2x4x4 puts up to %0d tiles on one bank", most);
    if (most < 3)
      bench.fail("the conflict shape does not put more than two tiles on one bank");

    bench.block.fill(bench.rng, 32768, 0);
    bench.send_config(bench.wanted_config);
    bench.load_block(bench.wanted_config);
    bench.send_run(1'b1);
    wait_idle(40000.0);
    measure_runs(4, "plain_", plain_cycles);

    // conflict stalls mixed with egress back-pressure
    bench.out_ready_percent = 45;
    bench.send_run(1'b0);
    bench.send_run(1'b1);
    wait_idle(60000.0);
    bench.out_ready_percent = 100;

    // Two routes to one state with the port closed: 122 words stored, the first site of run C done and
    // held in the tiles, its second waiting for room. In the first route run A has ended and the pipeline
    // is empty when C arrives, so C's first site must start with exactly six words free and none in flight.
    // In the second, C follows A at once and its first site starts while A's last is still in the tiles.
    // Once the port opens, both routes must end C at the same cycle, give or take the clock crossings. The
    // plain mapping slows the sites enough for the FIFO to run dry before C ends, so a first site that
    // waited for more room shows as a later end.
    begin
      longint span [2];
      for (int route = 0; route < 2; route++) begin
        longint base;
        longint opened;
        base = bench.words_received;
        bench.out_ready_allow = 70;
        bench.send_run(1'b0);
        if (route == 1)
          bench.send_run(1'b1);
        wait_words(base + 70, 20000.0);
        repeat (1500) @(posedge clk_fab);
        if (route == 0) begin
          bench.send_run(1'b1);
          repeat (400) @(posedge clk_fab);
        end
        opened = bench.core_cycles;
        bench.out_ready_allow = -1;
        wait_idle(60000.0);
        span[route] = bench.last_done_cycle - opened;
      end
      $display("conflict: run C ends %0d and %0d core cycles after the port opens", span[0], span[1]);
      if (span[0] > span[1] + 3 || span[1] > span[0] + 3)
        bench.fail($sformatf("run C ends %0d core cycles after the port opens when it found the pipeline empty, %0d %s",
                             span[0], span[1], "when it followed run A at once"));
    end

    // the same shape and data, skewed
    bench.wanted_config.plain_map = 1'b0;
    bench.send_config(bench.wanted_config);
    bench.load_block(bench.wanted_config);
    bench.send_run(1'b0);
    wait_idle(40000.0);
    measure_runs(4, "", skewed_cycles);

    $display("FIGURE conflict_site_cycles %0.3f", plain_cycles);
    $display("conflict: %0.3f cycles a site with the plain mapping, %0.3f skewed", plain_cycles, skewed_cycles);

    // At one multiplier a bank serves the 30 reads of five tiles within the 36-cycle site, so the
    // plain mapping waits for no bank and takes the time of the skewed one.
    if (dsl_pkg::MULTIPLIERS > 1 && !(plain_cycles > skewed_cycles + 0.5))
      bench.fail("the plain mapping is not slower than the skewed mapping");
    if (dsl_pkg::MULTIPLIERS == 1 && (plain_cycles > skewed_cycles + 0.5 || skewed_cycles > plain_cycles + 0.5))
      bench.fail("the plain mapping at one multiplier does not take the time of the skewed mapping");
  endtask

  // TEST: BACKPRESSURE
  // The twelve episodes start at twelve even steps through one site's time (36 / k core cycles), which at
  // two multipliers is one step a fabric cycle.
  task automatic test_backpressure();
    real step;
    int taken [2];
    taken = '{64, 61};
    step = 36.0 / real'(dsl_pkg::MULTIPLIERS) * core_period / 12.0;
    bench.wanted_config = bench.random_config(4'b0011, 1'b0, 5);
    bench.block.fill(bench.rng, 32768, 0);
    bench.send_config(bench.wanted_config);
    bench.load_block(bench.wanted_config);
    wait_idle(40000.0);
    for (int k = 0; k < 12; k++) begin
      longint target;
      target = bench.words_received + 24;
      bench.watch_word = target;
      bench.send_run(1'(k % 2));
      wait_words(target + 1, 20000.0);
      wait_until(bench.watch_time + real'(k) * step + 0.2);
      bench.out_ready_low_left = 300;
      wait_idle(40000.0);
    end

    // A run of 192 words, of which 64 are taken while it is computed, ends as the newest word of a full
    // egress FIFO; 61 taken leaves the last site waiting for room.
    foreach (taken[k]) begin
      longint base;
      base = bench.words_received;
      bench.out_ready_allow = 0;
      bench.send_run(1'(k % 2));
      repeat (500) @(posedge clk_fab);
      bench.out_ready_allow = taken[k];
      wait_words(base + taken[k], 20000.0);
      repeat (600) @(posedge clk_fab);
      bench.out_ready_allow = -1;
      wait_idle(40000.0);
    end

    // random ready patterns
    for (int k = 0; k < 2; k++) begin
      bench.out_ready_percent = (k == 0) ? 20 : 70;
      bench.send_run(1'(k % 2));
      wait_idle(40000.0);
    end

    // short runs, so that the ends of several runs wait in the egress FIFO together
    bench.wanted_config = bench.random_config(4'b0000, 1'b0, 5);
    bench.send_config(bench.wanted_config);
    bench.load_block(bench.wanted_config);
    wait_idle(40000.0);
    bench.out_ready_allow = 0;
    for (int r = 0; r < 4; r++)
      bench.send_run(1'(r % 2));
    repeat (1200) @(posedge clk_fab);
    bench.out_ready_allow = -1;
    wait_idle(40000.0);
    bench.out_ready_percent = 15;
    for (int r = 0; r < 5; r++)
      bench.send_run(1'(r % 2));
    wait_idle(40000.0);
    bench.out_ready_percent = 100;

    // Three runs of eight sites with the port closed stop after 21 sites (126 words, stored or in flight).
    // Sites 22 to 24 may start once 4, 10 and 16 words have been taken, each when the free words just cover
    // the words in flight plus six. The words are taken one at a time, far apart, so that every start is
    // decided with the FIFO at rest. After the sixteenth the last run must end in a full FIFO, and the loads
    // behind it must be taken while the port stays closed. They are longer than the ingress FIFO, so a last
    // site that waits for one more free word leaves the sender stuck.
    bench.out_ready_allow = 0;
    for (int r = 0; r < 3; r++)
      bench.send_run(1'(r % 2));
    bench.send_load(1'b0, 2, 0, 256);
    bench.send_load(1'b0, 5, 0, 256);
    bench.send_run(1'b1);
    repeat (600) @(posedge clk_fab);
    for (int k = 0; k < 16; k++) begin
      longint base;
      base = bench.words_received;
      bench.out_ready_allow = 1;
      wait_words(base + 1, 2000.0);
      repeat (80) @(posedge clk_fab);
    end
    repeat (800) @(posedge clk_fab);
    if (bench.ingress_queue.size() != 0 || bench.presenting)
      bench.fail($sformatf("%0d ingress beats still wait behind three runs that fit into the egress FIFO",
                           bench.ingress_queue.size() + int'(bench.presenting)));
    bench.out_ready_allow = -1;
    wait_idle(40000.0);
  endtask

  // TEST: RESETS
  function automatic int reset_kind_of(string name);
    if (name == "reset_core")
      return 0;
    if (name == "reset_fab")
      return 1;
    return 2;
  endfunction

  // a 2x2x2x2 block, which the reset configuration also reads
  task automatic reset_setup();
    config_t shape;
    shape = default_config();
    bench.wanted_config = bench.random_config(4'b0000, 1'b0, 1);
    bench.block.fill(bench.rng, 1024, 0);
    bench.send_config(bench.wanted_config);
    bench.load_block(shape);
    bench.send_run(1'b0);
    bench.send_run(1'b1);
    wait_idle(40000.0);
  endtask

  // in mid-load, the sender holding its beat
  task automatic reset_in_load(int kind, int variant);
    int packet;
    bench.pick_damage_site(bench.wanted_config, 3);
    packet = bench.packet_kind.size();
    for (int r = 0; r < 96; r++)
      bench.block.spinor[3][r] = bench.rng.row(1024, 0);
    bench.send_load(1'b0, 3, 0, 96);
    bench.send_run(1'b1);
    wait_header(packet, 2000.0);
    wait_until(bench.last_header_time + 20.0 * fab_period + 0.3);
    reset_kind(kind, 1'b1, variant);
    recover(kind != 1, 1'b1);
  endtask

  // in mid-run, the sender reset with the fabric
  task automatic reset_in_run(int kind, int variant);
    longint target;
    bench.send_run(1'b0);
    target = bench.words_received + 10;
    wait_words(target, 10000.0);
    reset_kind(kind, 1'b0, variant);
    recover(kind != 1, 1'b0);
  endtask

  // at fabric cycle k of a load crossing into the core, at a phase that the seed draws
  task automatic reset_in_crossing(int kind, int k);
    int packet;
    int bank;
    int first;
    bank = k % 8;
    first = 6 * (k % 4);
    bench.pick_damage_site(bench.wanted_config, bank);
    for (int r = first; r < first + 12; r++)
      bench.block.spinor[bank][r] = bench.rng.row(1024, 0);
    packet = bench.packet_kind.size();
    bench.send_load(1'b0, bank, first, 12);
    bench.send_run(1'(k % 2));
    wait_header(packet, 5000.0);
    wait_until(bench.last_header_time + real'(k) * fab_period
               + 0.001 * real'(bench.rng.below(int'(fab_period * 1000.0))));
    reset_kind(kind, k % 2 == 0, k + 2);
    recover(kind != 1, k % 4 == 1);
  endtask

  // at fabric cycle k of the egress
  task automatic reset_in_egress(int kind, int k);
    longint target;
    target = bench.words_received + 6;
    bench.watch_word = target;
    bench.send_run(1'(k % 2));
    wait_words(target + 1, 10000.0);
    wait_until(bench.watch_time + real'(k) * fab_period
               + 0.001 * real'(bench.rng.below(int'(fab_period * 1000.0))));
    reset_kind(kind, 1'b0, k + 14);
    recover(kind != 1, 1'b0);
  endtask

  // In mid-run with other selections queued behind it. The run after the reset has the default
  // selection, and after a core reset it follows the configuration with its nonzero factor.
  task automatic reset_in_selection(int kind, int words, int variant);
    longint target;
    bench.prove_selection = 1'b1;
    bench.send_run(1'b0, SELECT_NEGATE);
    bench.send_run(1'b1, SELECT_HOP);
    bench.send_run(1'b0, SELECT_NEGATE);
    target = bench.words_received + words;
    wait_words(target, 10000.0);
    reset_kind(kind, 1'b0, variant);
    recover(kind != 1, 1'b0);
    bench.prove_selection = 1'b0;
  endtask

  // during a back-pressure stall with the egress FIFO full
  task automatic reset_in_backpressure(int kind, int variant);
    bench.out_ready_low_left = 100000;
    for (int r = 0; r < 3; r++)
      bench.send_run(1'(r % 2));
    repeat (400) @(posedge clk_fab);
    reset_kind(kind, 1'b0, variant);
    bench.out_ready_low_left = 0;
    recover(kind != 1, 1'b1);
  endtask

  task automatic test_reset(int kind);
    reset_setup();
    reset_in_load(kind, 0);
    reset_in_run(kind, 1);
    bench.wanted_config.twist = large_factor();
    bench.send_config(bench.wanted_config);
    for (int k = 0; k < 7; k++)
      reset_in_selection(kind, 4 + 12 * k, k + 30);
    for (int k = 0; k < 12; k++)
      reset_in_crossing(kind, k);
    for (int k = 0; k < 12; k++)
      reset_in_egress(kind, k);
    reset_in_backpressure(kind, 27);
    begin
      real offsets [$];
      // another seed takes the offsets halfway between
      sweep_offsets(4, (seed == 1) ? 0.037 : 0.037 + fab_period / 8.0, offsets);
      reset_sweep(kind, offsets);
      report_sweep(test_name, offsets);
    end
    $display("resets: %0d, with the configuration sent again after %0d", bench.resets, bench.config_resends);
  endtask

  // Shift-mode clocks, 10 ns in both domains, with scan_en low. Each reset alone and both together are
  // held for four cycles, with a packet waiting at the first fabric edge after each reset ends.
  task automatic test_reset_shift();
    reset_setup();
    for (int kind = 0; kind < 3; kind++) begin
      reset_in_load(kind, 3 * kind);
      reset_in_run(kind, 3 * kind + 1);
      for (int k = kind; k < 12; k += 4)
        reset_in_crossing(kind, k);
      for (int k = 3 - kind; k < 12; k += 4)
        reset_in_egress(kind, k);
      reset_in_backpressure(kind, 3 * kind + 2);
    end
    for (int kind = 0; kind < 3; kind++) begin
      real offsets [$];
      sweep_offsets(4, 0.37, offsets);
      reset_sweep(kind, offsets);
      report_sweep($sformatf("reset_shift %s", (kind == 0) ? "core" : (kind == 1) ? "fabric" : "both"), offsets);
    end
    $display("reset_shift sweep: %0d trials in all", sweep_total_trials);

    // a clean block and runs of both parities after the last reset
    bench.block.fill(bench.rng, 32768, 5);
    bench.wanted_config = bench.random_config(4'b0000, 1'b0, 2);
    bench.send_config(bench.wanted_config);
    bench.load_block(bench.wanted_config);
    bench.send_run(1'b0);
    bench.send_run(1'b1);
    wait_idle(40000.0);
    $display("resets at %0.1f ns clocks: %0d, with the configuration sent again after %0d", core_period,
             bench.resets, bench.config_resends);
  endtask

  // TEST: RELOAD
  task automatic test_reload();
    config_t cfg;
    int top;
    int links;
    bench.idle_percent = 20;
    bench.payload_first_percent = 10;
    bench.wanted_config = bench.random_config(4'b0000, 1'b0, 4);
    cfg = bench.wanted_config;
    top = dsl_model::largest_row(cfg);
    links = 6 * dsl_model::output_sites(cfg);
    bench.block.fill(bench.rng, 32768, 0);
    bench.send_config(cfg);
    bench.load_block(cfg);
    bench.send_run(1'b0);
    bench.send_run(1'b1);
    wait_idle(40000.0);

    // clear bits in every loaded row
    for (int b = 0; b < 8; b++)
      for (int r = 0; r <= top; r++)
        bench.block.spinor[b][r] = bench.block.spinor[b][r] & bench.rng.bits128() & bench.rng.bits128();
    for (int d = 0; d < 4; d++)
      for (int r = 0; r < links; r++)
        bench.block.link[d][r] = bench.block.link[d][r] & bench.rng.bits128();
    bench.load_block(cfg);
    bench.send_run(1'b0);
    bench.send_run(1'b1);
    wait_idle(40000.0);

    // a run followed at once by loads that change its rows, then another run
    bench.send_run(1'b0);
    for (int r = 0; r <= top; r++)
      bench.block.spinor[1][r] = bench.block.spinor[1][r] & ~bench.rng.bits128();
    for (int r = 0; r < links; r++)
      bench.block.link[2][r] = bench.rng.row(32768, 20);
    bench.send_load(1'b0, 1, 0, top + 1);
    bench.send_load(1'b1, 2, 0, links);
    bench.send_run(1'b0);
    wait_idle(40000.0);

    // one neighbor site and one link, written through the field view and loaded alone
    for (int k = 0; k < 4; k++) begin
      coord_t site;
      coord_t box;
      logic [5:0][127:0] rows;
      logic [8:0][31:0] elements;
      int walk_index;
      walk_index = bench.rng.below(dsl_model::output_sites(cfg));
      site = dsl_model::output_site(cfg, 1'(k % 2), walk_index);
      box = dsl_model::neighbor_box(site, 3'(2 * k));
      for (int r = 0; r < 6; r++)
        rows[r] = bench.rng.row(32768, 10);
      for (int e = 0; e < 9; e++)
        elements[e] = 32'(bench.rng.next());
      dsl_model::set_site(bench.block, cfg, box, rows);
      dsl_model::set_link(bench.block, walk_index, k, k % 2 == 1, elements);
      bench.send_load(1'b0, dsl_model::site_bank(cfg, box), dsl_model::site_row(cfg, box), 6);
      bench.send_load(1'b1, k, 6 * walk_index + 3 * (k % 2), 3);
      bench.send_run(1'(k % 2));
    end
    wait_idle(40000.0);

    // odd row counts, whose last upper half must be ignored
    for (int b = 0; b < 8; b++) begin
      int first;
      first = 6 * (b + 3);
      for (int r = first; r < first + 5; r++)
        bench.block.spinor[b][r] = bench.rng.row(32768, 10);
      bench.send_load(1'b0, b, first, 5);
    end
    bench.send_run(1'b1);
    bench.send_run(1'b0);
    wait_idle(40000.0);

    // row addresses that wrap, and a whole bank
    for (int r = 250; r < 260; r++)
      bench.block.spinor[4][r % 256] = bench.rng.row(32768, 0);
    bench.send_load(1'b0, 4, 250, 10);
    for (int r = 0; r < 256; r++)
      bench.block.spinor[6][r] = bench.block.spinor[6][r] & bench.rng.bits128();
    bench.send_load(1'b0, 6, 0, 256);
    for (int r = 252; r < 258; r++)
      bench.block.link[0][r % 256] = bench.block.link[0][r % 256] & bench.rng.bits128();
    bench.send_load(1'b1, 0, 252, 6);
    bench.send_run(1'b0);
    bench.send_run(1'b1);
    wait_idle(40000.0);
    bench.idle_percent = 0;
    bench.payload_first_percent = 0;
  endtask

  // TEST: CONFIG
  task automatic test_config();
    logic [3:0] shapes [11];
    bench.check_bank_use();
    bench.out_ready_percent = 70;

    // configuration changes between back-to-back runs on a 2x2x2x2 block
    bench.block.fill(bench.rng, 16384, 5);
    bench.wanted_config = bench.random_config(4'b0000, 1'b0, 3);
    bench.send_config(bench.wanted_config);
    bench.load_block(bench.wanted_config);
    for (int r = 0; r < 16; r++) begin
      config_t cfg;
      cfg = bench.random_config(4'b0000, 1'b0, r);
      // every phase on every face
      for (int j = 0; j < 8; j++)
        cfg.phase[j] = 2'((r + j) % 4);
      if (r == 4) begin
        cfg.twist = 16'h7fff;
        cfg.shift = 4'd0;
      end
      if (r == 5) begin
        cfg.twist = 16'h8000;
        cfg.shift = 4'd1;
      end
      if (r == 6)
        cfg.twist = 16'h0000;
      bench.send_config(cfg);
      bench.send_run(1'(r % 2));
      if (r % 5 == 0)
        bench.send_other((r == 0) ? 0 : 5 + r % 11);
    end
    wait_idle(60000.0);

    // an x tile swapped with a z tile, then a code used twice
    begin
      config_t cfg;
      cfg = bench.random_config(4'b0000, 1'b0, 3);
      for (int i = 0; i < 8; i++)
        cfg.direction[i] = 3'(i);
      cfg.direction[0] = 3'd4;
      cfg.direction[4] = 3'd0;
      cfg.direction[1] = 3'd5;
      cfg.direction[5] = 3'd1;
      bench.send_config(cfg);
      bench.send_run(1'b0);
      bench.send_run(1'b1);
      cfg.direction[6] = 3'd3;
      bench.send_config(cfg);
      bench.send_run(1'b1);
      bench.send_other(15);
      wait_idle(40000.0);
    end

    // saturating data
    bench.block.fill(bench.rng, 32768, 30);
    bench.wanted_config = bench.random_config(4'b0000, 1'b0, 0);
    bench.send_config(bench.wanted_config);
    bench.load_block(bench.wanted_config);
    bench.send_run(1'b0);
    bench.wanted_config.shift = 4'd15;
    bench.send_config(bench.wanted_config);
    bench.send_run(1'b1);
    wait_idle(40000.0);

    // every legal shape with both parities, and the plain mapping on some
    shapes = '{4'b0000, 4'b1000, 4'b0100, 4'b1100, 4'b0010, 4'b1010, 4'b0110, 4'b0001, 4'b1001, 4'b0101, 4'b0011};
    foreach (shapes[k]) begin
      bench.block.fill(bench.rng, 8192, 2);
      bench.wanted_config = bench.random_config(shapes[k], 1'b0, 3);
      bench.send_config(bench.wanted_config);
      bench.load_block(bench.wanted_config);
      bench.send_run(1'b0);
      bench.send_run(1'b1);
      if (k % 3 == 1) begin
        bench.wanted_config.plain_map = 1'b1;
        bench.send_config(bench.wanted_config);
        bench.load_block(bench.wanted_config);
        bench.send_run(1'b1);
      end
      wait_idle(60000.0);
    end
    bench.out_ready_percent = 100;
  endtask

  // TEST: RANDOM
  // Every row of every bank is loaded first, so that any shape and mapping reads rows that were written.
  task automatic test_random();
    logic [3:0] shapes [11];
    int percents [4];
    shapes = '{4'b0000, 4'b1000, 4'b0100, 4'b1100, 4'b0010, 4'b1010, 4'b0110, 4'b0001, 4'b1001, 4'b0101, 4'b0011};
    percents = '{100, 70, 35, 10};
    bench.idle_percent = 10;
    bench.block.fill(bench.rng, 12000, 3);
    bench.wanted_config = bench.random_config(4'b0000, 1'b0, 4);
    bench.send_config(bench.wanted_config);
    for (int b = 0; b < 8; b++)
      bench.send_load(1'b0, b, 0, 256);
    for (int d = 0; d < 4; d++)
      bench.send_load(1'b1, d, 0, 256);

    for (int step = 0; step < 150; step++) begin
      case (bench.rng.below(12))
        0, 1, 2, 3, 4:
          bench.send_run(bench.rng.chance(50), selection_t'(bench.rng.below(4)));
        5: begin
          bench.wanted_config = bench.random_config(shapes[bench.rng.below(11)], bench.rng.chance(25),
                                                    2 + bench.rng.below(4));
          bench.send_config(bench.wanted_config);
        end
        6: begin
          int bank;
          int first;
          int count;
          bank = bench.rng.below(8);
          first = bench.rng.below(256);
          count = 1 + bench.rng.below(40);
          for (int r = first; r < first + count; r++)
            bench.block.spinor[bank][r % 256] = bench.rng.row(12000, 3);
          bench.send_load(1'b0, bank, first, count);
        end
        7: begin
          int dimension;
          int first;
          int count;
          dimension = bench.rng.below(4);
          first = bench.rng.below(200);
          count = 1 + bench.rng.below(12);
          for (int r = first; r < first + count; r++)
            bench.block.link[dimension][r % 256] = bench.rng.row(32768, 3);
          bench.send_load(1'b1, dimension, first, count);
        end
        8:
          bench.send_other(bench.rng.chance(30) ? 0 : 5 + bench.rng.below(11));
        9, 10:
          bench.out_ready_percent = percents[bench.rng.below(4)];
        default:
          wait_idle(60000.0);
      endcase
      while (bench.ingress_queue.size() > 400)
        @(posedge clk_fab);
    end
    wait_idle(60000.0);
    bench.out_ready_percent = 100;
  endtask

  // TEST: SELECT
  // Every row of every bank is loaded first, so that each shape reads rows that were written.
  function automatic logic [15:0] large_factor();
    int magnitude;
    magnitude = 8192 + bench.rng.below(24576);
    return bench.rng.chance(50) ? 16'(-magnitude) : 16'(magnitude);
  endfunction

  task automatic send_selections(selection_t order [$], bit first_parity);
    foreach (order[r])
      bench.send_run(first_parity ^ 1'(r % 2), order[r]);
  endtask

  // clk_core cycles from the first run header to the last done
  task automatic measure_selections(selection_t order [$], output longint cycles);
    int first;
    first = bench.packet_kind.size();
    send_selections(order, 1'b0);
    wait_idle(60000.0);
    cycles = bench.last_done_cycle - bench.header_cycle[first];
  endtask

  // The port takes so many words of two runs of 192 that the tiles stop before a site with no room,
  // in the last site of the first run (61), between the runs (64) or in the second run (70).
  task automatic hold_boundary(int taken, selection_t first, selection_t second);
    longint base;
    base = bench.words_received;
    bench.out_ready_allow = 0;
    bench.send_run(1'b0, first);
    bench.send_run(1'b1, second);
    repeat (500) @(posedge clk_fab);
    bench.out_ready_allow = taken;
    wait_words(base + taken, 20000.0);
    repeat (600) @(posedge clk_fab);
    bench.out_ready_allow = -1;
    wait_idle(40000.0);
  endtask

  // Rounding ties at every shift. Only the t+ tile has a link, a power of two on the diagonal, so that
  // each summed part is its neighbour's upper spin component, or its negation, times that power. At
  // shift 15 the link is -1, because any larger positive factor would leave the guard on the sign. Each
  // part has the guard bit of the shift set and at most one bit below it, so that without twist every
  // output is an exact tie or lies one bit over it. Some parts are a single low bit instead, which at
  // a = 1 lands alone below the guard of its partner.
  function automatic logic [15:0] tie_component(int guard);
    logic [15:0] value;
    int below;
    value = 16'(bench.rng.next());
    value[guard] = 1'b1;
    for (int k = 0; k < guard; k++)
      value[k] = 1'b0;
    below = bench.rng.below(guard + 1);
    if (below < guard)
      value[below] = 1'b1;
    return value;
  endfunction

  task automatic tie_runs();
    config_t cfg;
    logic [8:0][31:0] diagonal;
    logic [8:0][31:0] empty;
    logic [15:0] factors [3];
    int scale;
    cfg = default_config();
    empty = '0;
    factors = '{16'h0000, 16'h0001, 16'h8000};
    scale = -1;
    for (int shift = 0; shift < 16; shift++) begin
      int guard;

      // link of 2^(scale - 5) on the diagonal
      if (scale != ((shift > 14) ? 5 : (shift > 10) ? 4 : 0)) begin
        scale = (shift > 14) ? 5 : (shift > 10) ? 4 : 0;
        diagonal = '0;
        for (int e = 0; e < 9; e += 4)
          diagonal[e] = (scale == 5) ? 32'h0000_8000 : 32'(1024 << scale);
        for (int d = 0; d < 4; d++) begin
          for (int w = 0; w < dsl_model::output_sites(cfg); w++) begin
            dsl_model::set_link(bench.block, w, d, 1'b0, (d == 3) ? diagonal : empty);
            dsl_model::set_link(bench.block, w, d, 1'b1, empty);
          end
          bench.send_load(1'b1, d, 0, 6 * dsl_model::output_sites(cfg));
        end
      end

      // the output of a summed part X is X / 2^(5 + shift), so its guard is bit 4 + shift of X
      guard = 4 + shift - scale;
      for (int parity = 0; parity < 2; parity++)
        for (int w = 0; w < dsl_model::output_sites(cfg); w++) begin
          coord_t box;
          logic [5:0][127:0] rows;
          box = dsl_model::neighbor_box(dsl_model::output_site(cfg, 1'(parity), w), 3'd6);
          rows = '0;
          for (int r = 0; r < 6; r++)
            for (int k = 0; k < 2; k++) begin
              logic [15:0] single;
              int kind;
              single = 16'(1 << bench.rng.below(15 - scale));
              kind = bench.rng.below(3);
              rows[r][32 * k +: 16] = (kind == 1) ? single : tie_component(guard);
              rows[r][32 * k + 16 +: 16] = (kind == 2) ? single : tie_component(guard);
            end
          dsl_model::set_site(bench.block, cfg, box, rows);
          bench.send_load(1'b0, dsl_model::site_bank(cfg, box), dsl_model::site_row(cfg, box), 6);
        end
      cfg.shift = 4'(shift);
      foreach (factors[f]) begin
        cfg.twist = factors[f];
        bench.send_config(cfg);
        bench.send_run(1'(f % 2), (f == 0) ? SELECT_HOP : SELECT_TWIST);
        if (f == 1)
          bench.send_run(1'b0, SELECT_NEGATE);
      end
    end
    wait_idle(60000.0);
  endtask

  task automatic test_select();
    selection_t order [$];
    selection_t single [$];
    logic [3:0] shapes [4];
    logic [15:0] factors [3];
    config_t cfg;
    longint mixed_cycles;
    longint single_cycles;

    bench.block.fill(bench.rng, 32768, 0);
    bench.wanted_config = bench.random_config(4'b0011, 1'b0, 5);
    bench.wanted_config.twist = large_factor();
    bench.send_config(bench.wanted_config);
    for (int b = 0; b < 8; b++)
      bench.send_load(1'b0, b, 0, 256);
    for (int d = 0; d < 4; d++)
      bench.send_load(1'b1, d, 0, 256);
    wait_idle(40000.0);
    bench.prove_selection = 1'b1;

    // each selection on the conflict lattice, at a nonzero factor and at both ends of its range
    factors = '{bench.wanted_config.twist, 16'h8000, 16'h7fff};
    foreach (factors[f]) begin
      cfg = bench.wanted_config;
      cfg.twist = factors[f];
      bench.send_config(cfg);
      for (int k = 0; k < 4; k++)
        bench.send_run(1'((k + f) % 2), selection_t'(k));
    end
    wait_idle(60000.0);

    // Back-to-back runs of 96, 192 and 384 beats, with every change of selection in both orders. The
    // plain mapping of the last shape stalls the tiles, so that the beats of a run come with gaps.
    order = '{SELECT_TWIST, SELECT_NEGATE, SELECT_HOP, SELECT_TWIST, SELECT_HOP, SELECT_NEGATE, SELECT_TWIST,
              SELECT_HOP_NEGATE, SELECT_NEGATE};
    shapes = '{4'b0000, 4'b0100, 4'b0011, 4'b1100};
    foreach (shapes[k]) begin
      cfg = bench.random_config(shapes[k], k == 3, 4);
      cfg.twist = large_factor();
      bench.send_config(cfg);
      send_selections(order, 1'(k % 2));
      wait_idle(60000.0);
    end

    // back-pressure at the port, closed for a while after 47, 48 and 49 words of two runs of 48
    cfg = bench.random_config(4'b0000, 1'b0, 4);
    cfg.twist = large_factor();
    bench.send_config(cfg);
    bench.out_ready_percent = 30;
    send_selections(order, 1'b1);
    wait_idle(60000.0);
    bench.out_ready_percent = 100;
    for (int k = 0; k < 3; k++) begin
      longint base;
      base = bench.words_received;
      bench.out_ready_allow = 47 + k;
      bench.send_run(1'(k % 2), (k == 1) ? SELECT_HOP : SELECT_NEGATE);
      bench.send_run(1'((k + 1) % 2), (k == 1) ? SELECT_NEGATE : SELECT_HOP);
      wait_words(base + 47 + k, 20000.0);
      repeat (200) @(posedge clk_fab);
      bench.out_ready_allow = -1;
      wait_idle(40000.0);
    end

    // back-pressure that stops the tiles at a boundary
    bench.send_config(bench.wanted_config);
    hold_boundary(61, SELECT_NEGATE, SELECT_HOP);
    hold_boundary(64, SELECT_HOP, SELECT_NEGATE);
    hold_boundary(70, SELECT_TWIST, SELECT_NEGATE);

    // A configuration between runs of different selections applies to the later run only. The third
    // changes the run length, and in the fourth two runs are accepted ahead of it.
    for (int k = 0; k < 4; k++) begin
      bench.send_run(1'(k % 2), (k % 2 == 0) ? SELECT_NEGATE : SELECT_HOP);
      if (k == 3)
        bench.send_run(1'b1, SELECT_TWIST);
      cfg = bench.random_config((k == 2) ? 4'b0000 : 4'b0011, 1'b0, 3 + k % 3);
      cfg.twist = large_factor();
      bench.send_config(cfg);
      bench.send_run(1'((k + 1) % 2), (k % 2 == 0) ? SELECT_HOP : SELECT_NEGATE);
    end
    wait_idle(60000.0);

    // random bits above the selection, which the engine ignores
    bench.run_filler = 1'b1;
    send_selections('{SELECT_HOP, SELECT_NEGATE, SELECT_TWIST, SELECT_HOP_NEGATE}, 1'b0);
    wait_idle(60000.0);
    bench.run_filler = 1'b0;
    $display("select: the first and last beats of %0d runs differ under each selection", bench.proved_runs);
    bench.prove_selection = 1'b0;

    // the same series on the workload lattice, with selections alternating and with one selection
    cfg = bench.random_config(4'b0011, 1'b0, 5);
    cfg.twist = large_factor();
    bench.send_config(cfg);
    bench.send_run(1'b0);
    wait_idle(40000.0);
    order = '{SELECT_TWIST, SELECT_NEGATE, SELECT_HOP, SELECT_TWIST, SELECT_HOP, SELECT_NEGATE};
    single = '{SELECT_TWIST, SELECT_TWIST, SELECT_TWIST, SELECT_TWIST, SELECT_TWIST, SELECT_TWIST};
    measure_selections(order, mixed_cycles);
    measure_selections(single, single_cycles);
    $display("FIGURE select_series_cycles %0d", mixed_cycles);
    $display("FIGURE plain_select_series_cycles %0d", single_cycles);
    $display("FIGURE select_runs %0d", order.size());
    $display("select: %0d runs in %0d core cycles with alternating selections, %0d with one", order.size(),
             mixed_cycles, single_cycles);
    if (mixed_cycles > single_cycles + longint'(order.size()))
      bench.fail($sformatf("alternating selections take %0d core cycles more than one selection over %0d runs",
                           mixed_cycles - single_cycles, order.size()));

    tie_runs();
  endtask

  // TEST: LONG_DONE
  // Runs of the shortest shape, 2x2x2x2 (8 sites, 48 words), whose dones come closest together. The
  // reset configuration reads the same rows.
  task automatic long_done_setup();
    bench.wanted_config = bench.random_config(4'b0000, 1'b0, 1);
    bench.block.fill(bench.rng, 1024, 0);
    bench.send_config(bench.wanted_config);
    bench.load_block(default_config());
    bench.send_run(1'b0);
    wait_idle(40000.0);
    repeat (4) @(posedge clk_core);
    if (6 * dsl_model::output_sites(bench.wanted_config) != 48)
      bench.fail("the long_done runs are not the shortest");
  endtask

  // a configuration that changes long_done alone, and a run after it
  task automatic set_long_done(bit value);
    bench.wanted_config.long_done = value;
    bench.send_config(bench.wanted_config);
    bench.send_run(1'b1);
    wait_idle(40000.0);
    repeat (4) @(posedge clk_core);
  endtask

  // counted once the last pulse has ended
  task automatic expect_pulses(string part, int long_before, int short_before, int long_count, int short_count);
    repeat (4) @(posedge clk_core);
    if (bench.long_pulses - long_before != long_count || bench.short_pulses - short_before != short_count)
      bench.fail($sformatf("%s: %0d two-cycle and %0d one-cycle pulses, expected %0d and %0d", part,
                           bench.long_pulses - long_before, bench.short_pulses - short_before, long_count,
                           short_count));
  endtask

  // long_done is kept across a fabric reset, cleared by a core reset and set again by the first
  // configuration after it. The run after the core reset is done before that configuration is sent,
  // because a configuration right behind it could take effect before its pulse.
  task automatic long_done_setting();
    int long_before;
    int short_before;
    set_long_done(1'b1);
    long_before = bench.long_pulses;
    short_before = bench.short_pulses;
    reset_kind(1, 1'b0, 0);
    recover(1'b0, 1'b0);
    reset_kind(0, 1'b0, 0);
    bench.engine_config = default_config();
    bench.send_run(1'b0);
    wait_idle(40000.0);
    set_long_done(1'b1);
    expect_pulses("setting", long_before, short_before, 2, 1);
  endtask

  // Back-to-back runs, free and then with the port closed until two runs' words wait in the egress
  // FIFO, so that their last words leave 48 clk_fab cycles apart.
  task automatic long_done_back_to_back();
    int fewest;
    int runs;
    set_long_done(1'b1);
    bench.pulse_start.delete();
    bench.pulse_time.delete();
    bench.pulse_cycles.delete();
    bench.record_pulses = 1'b1;
    for (int r = 0; r < 6; r++)
      bench.send_run(1'(r % 2));
    wait_idle(40000.0);
    bench.out_ready_allow = 0;
    for (int r = 0; r < 3; r++)
      bench.send_run(1'(r % 2));
    repeat (400) @(posedge clk_fab);
    bench.out_ready_allow = -1;
    wait_idle(40000.0);
    repeat (4) @(posedge clk_core);
    bench.record_pulses = 1'b0;

    runs = 9;
    fewest = 1000000;
    if (bench.pulse_start.size() != runs)
      bench.fail($sformatf("back-to-back: %0d runs gave %0d separate pulses", runs, bench.pulse_start.size()));
    foreach (bench.pulse_start[k]) begin
      if (bench.pulse_cycles[k] != 2)
        bench.fail($sformatf("back-to-back: pulse %0d lasts %0d cycles", k, bench.pulse_cycles[k]));
      if (k > 0) begin
        int low;
        low = int'(bench.pulse_start[k] - bench.pulse_start[k - 1]) - bench.pulse_cycles[k - 1];
        if (low < fewest)
          fewest = low;
        if (low < 1)
          bench.fail($sformatf("back-to-back: no low cycle between pulses %0d and %0d", k - 1, k));
      end
    end
    $display("long_done: %0d back-to-back runs, at least %0d low cycles between their pulses", runs, fewest);
  endtask

  // A core reset and a fabric reset whose request reaches the done register in the first and in the
  // second cycle of a two-cycle pulse. The request acts at the third clk_core edge after the raw reset,
  // so the raw reset is placed half a cycle off the edges, from two and a half cycles ahead of the edge
  // that raises done to half a cycle after it. That edge is timed by a run without a reset at the same
  // phase of clk_fab.
  task automatic long_done_reset_in_pulse();
    real offsets [2];
    real positions [4];
    int hits [2][2];
    offsets = '{0.211, 0.743};
    positions = '{-2.5, -1.5, -0.5, 0.5};
    hits = '{'{0, 0}, '{0, 0}};
    set_long_done(1'b1);
    bench.record_pulses = 1'b1;
    for (int kind = 0; kind < 2; kind++)
      foreach (offsets[p]) begin
        real next_rise;
        real latency;
        set_fab_phase(offsets[p], next_rise);
        bench.send_run(1'b0);
        wait_idle(20000.0);
        repeat (4) @(posedge clk_core);
        latency = bench.pulse_time[bench.pulse_time.size() - 1] - next_rise;
        foreach (positions[q]) begin
          real first_edge;
          int recorded;
          set_fab_phase(offsets[p], next_rise);
          recorded = bench.pulse_time.size();
          bench.send_run(1'b0);
          wait_until(next_rise + latency + positions[q] * core_period);
          first_edge = last_core_rise + core_period;
          reset_engine(0.0, (kind == 0) ? reset_length : 0.0, 0.0, (kind == 1) ? reset_length : 0.0, 1'b0);
          recover(kind == 0, 1'b0);
          repeat (4) @(posedge clk_core);

          // A pulse raised at the edge after the first edge that sampled the raw reset loses its second
          // cycle; one raised at that first edge ends as it would end anyway.
          for (int k = recorded; k < bench.pulse_time.size(); k++)
            for (int cycle = 0; cycle < 2; cycle++)
              if (bench.pulse_time[k] > first_edge + real'(1 - cycle) * core_period - 0.01
                  && bench.pulse_time[k] < first_edge + real'(1 - cycle) * core_period + 0.01) begin
                hits[kind][cycle]++;
                if (bench.pulse_cycles[k] != cycle + 1)
                  bench.fail($sformatf("%s reset request in cycle %0d of a pulse: done lasts %0d cycles",
                                       (kind == 0) ? "core" : "fabric", cycle + 1, bench.pulse_cycles[k]));
              end
        end
      end
    bench.record_pulses = 1'b0;
    for (int kind = 0; kind < 2; kind++)
      for (int cycle = 0; cycle < 2; cycle++)
        if (hits[kind][cycle] == 0)
          bench.fail($sformatf("no %s reset request reached cycle %0d of a pulse", (kind == 0) ? "core" : "fabric",
                               cycle + 1));
    $display("long_done: reset requests in the first and second cycle of a pulse, core %0d and %0d, fabric %0d and %0d",
             hits[0][0], hits[0][1], hits[1][0], hits[1][1]);
  endtask

  // A configuration that changes long_done behind runs whose dones are still to come. The port is held
  // closed, so their words wait in the egress FIFO while the configuration takes effect, and their
  // pulses take the new setting. Each direction, behind one run and behind two.
  task automatic long_done_config_race();
    set_long_done(1'b0);
    for (int k = 0; k < 4; k++) begin
      int runs;
      int packet;
      int long_before;
      int short_before;
      bit value;
      runs = 1 + k / 2;
      value = k % 2 == 0;
      long_before = bench.long_pulses;
      short_before = bench.short_pulses;
      bench.out_ready_allow = 0;
      for (int r = 0; r < runs; r++)
        bench.send_run(1'(r % 2));
      packet = bench.packet_kind.size();
      bench.wanted_config.long_done = value;
      bench.send_config(bench.wanted_config);
      wait_header(packet, 2000.0);
      repeat (600) @(posedge clk_fab);
      bench.settle_configs();
      bench.out_ready_allow = -1;
      wait_idle(40000.0);
      expect_pulses($sformatf("configuration to long_done %0d behind %0d runs", value, runs), long_before,
                    short_before, value ? runs : 0, value ? 0 : runs);
    end
  endtask

  // Runs with each setting, spread so that their pulses start at both phases of the sampler.
  task automatic long_done_sampler();
    int misses [2];
    int long_before;
    int short_before;
    misses = bench.sampler_misses;
    long_before = bench.long_pulses;
    short_before = bench.short_pulses;
    for (int value = 0; value < 2; value++) begin
      set_long_done(1'(value));
      for (int r = 0; r < 6; r++) begin
        bench.send_run(1'(r % 2));
        wait_idle(40000.0);
        repeat (r + 1) @(posedge clk_core);
      end
    end
    expect_pulses("sampler", long_before, short_before, 7, 7);
    for (int phase = 0; phase < 2; phase++)
      if (bench.sampler_misses[phase] == misses[phase])
        bench.fail($sformatf("the half-rate sampler at phase %0d missed no one-cycle pulse", phase));
    $display("long_done: the half-rate sampler missed %0d and %0d one-cycle pulses at phases 0 and 1",
             bench.sampler_misses[0] - misses[0], bench.sampler_misses[1] - misses[1]);
  endtask

  // +part=NAME runs one part alone.
  task automatic test_long_done();
    string part;
    if (!$value$plusargs("part=%s", part))
      part = "all";
    if (part != "all" && part != "setting" && part != "back_to_back" && part != "reset_in_pulse"
        && part != "config_race" && part != "sampler")
      bench.fail($sformatf("unknown part %s", part));
    long_done_setup();
    if (part == "all" || part == "setting")
      long_done_setting();
    if (part == "all" || part == "back_to_back")
      long_done_back_to_back();
    if (part == "all" || part == "reset_in_pulse")
      long_done_reset_in_pulse();
    if (part == "all" || part == "config_race")
      long_done_config_race();
    if (part == "all" || part == "sampler")
      long_done_sampler();
    wait_idle(40000.0);
    repeat (4) @(posedge clk_core);
    if (bench.unknown_pulses != 0)
      bench.fail($sformatf("%0d pulses came while long_done in force was not known", bench.unknown_pulses));
    $display("long_done: %0d two-cycle pulses, %0d one-cycle, %0d cut by a reset request", bench.long_pulses,
             bench.short_pulses, bench.cut_pulses);
  endtask

  // MAIN
  initial begin
    core_period = core_period_setting();
    if (shift_clocks())
      fab_period = 10.0;
    if (core_period > 0.889)
      time_scale = core_period / 0.889;
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("sweep_group=%d", group_size));
    void'($value$plusargs("sweep_settle=%d", settle_cycles));
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    reset_length = 4.0 * ((core_period > fab_period) ? core_period : fab_period);
    bench = new(seed);

    fork
      begin
        #(400000.0 * time_scale);
        bench.fail("watchdog: the test did not finish");
        finish_test();
      end
    join_none

    // Nothing is judged before the first reset has acted.
    rst_core_n = 1'b0;
    rst_fab_n = 1'b0;
    bench.core_since_event = 0;
    #((reset_length > 30.0) ? reset_length : 30.0);
    rst_core_n = 1'b1;
    rst_fab_n = 1'b1;
    repeat (4) @(posedge clk_fab);

    $display("test %s, seed %0d, clk_core %0.3f ns, %0d multipliers", test_name, seed, core_period,
             dsl_pkg::MULTIPLIERS);
    case (test_name)
      "workload": test_workload();
      "conflict": test_conflict();
      "backpressure": test_backpressure();
      "reset_core", "reset_fab", "reset_both": test_reset(reset_kind_of(test_name));
      "reset_shift": test_reset_shift();
      "reload": test_reload();
      "config": test_config();
      "random": test_random();
      "select": test_select();
      "long_done": test_long_done();
      default: bench.fail($sformatf("unknown test %s", test_name));
    endcase
    wait_idle(40000.0);
    $display("%0d runs checked, %0d words, %0d resets, %0.1f ns", bench.dones, bench.words_received,
             bench.resets, $realtime);
    finish_test();
  end

endmodule
