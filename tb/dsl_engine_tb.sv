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
    int           confirmed_packets;      // packets before this index have taken effect
    longint       header_cycle [int];     // clk_core count when a header was accepted
    int           last_header;            // highest packet whose header was accepted
    real          last_header_time;
    int           idle_percent;           // share of beats preceded by idle cycles
    int           payload_first_percent;  // share of payload beats sent with in_first set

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
    int           out_ready_percent;
    int           out_ready_low_left;
    int           out_ready_allow;        // transfers still allowed, or -1 for no limit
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

    // RESETS
    bit           monitors_on;
    int           fab_since_assert;
    int           fab_since_release;
    int           core_since_event;
    int           resets;
    int           config_resends;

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
      monitors_on = 1'b0;
      fab_since_assert = 0;
      fab_since_release = 0;
      core_since_event = 0;
      resets = 0;
      config_resends = 0;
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

      // Both ports must be closed once the reset has passed its synchronizer.
      closed_required = fab_since_assert >= 4 || (fab_since_release >= 1 && fab_since_release <= 2);
      if (monitors_on && closed_required) begin
        if (in_ready !== 1'b0)
          fail("in_ready is not low while a reset is in progress");
        if (out_valid !== 1'b0)
          fail("out_valid is not low while a reset is in progress");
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
    function void core_edge(bit in_reset, logic done);
      core_cycles++;
      if (core_since_event < 1000000)
        core_since_event++;
      if (monitors_on) begin
        if (in_reset && core_since_event >= 13 && done !== 1'b0)
          fail("done is not low while a reset is in progress");

        // A done in the first cycles of a reset may belong to a run that ended just before it.
        if (done === 1'b1 && core_since_event > 12) begin
          if (previous_done)
            fail("done is high for more than one cycle");
          else if (run_end.size() == 0)
            fail("done with no run pending");
          else begin
            longint slack;
            slack = (ready_high_edges >= 6) ? 0 : 2;
            if (word_count + slack < run_end[0])
              fail($sformatf("done with %0d words of the run still to leave", run_end[0] - word_count));
            void'(run_end.pop_front());
            confirmed_packets = run_packet.pop_front() + 1;
            last_done_cycle = core_cycles;
            last_done_time = $realtime;
            dones++;
          end
        end
      end
      previous_done = done === 1'b1;
    endfunction

    // PACKETS
    function int new_packet(packet_kind_t kind, int bank, int first, int count);
      packet_kind.push_back(kind);
      packet_bank.push_back(bank);
      packet_first.push_back(first);
      packet_count.push_back(count);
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

    function void send_run(bit parity);
      int packet;
      packet = new_packet(PACKET_RUN, int'(parity), 0, 0);
      queue_beat(run_header(parity), 1'b1, 1'b1, packet);
      dsl_model::run_words(engine_config, block, parity, expected_words);
      run_end.push_back(word_count + longint'(expected_words.size()));
      run_packet.push_back(packet);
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
      word_count += longint'(expected_words.size());
      expected_words.delete();
      run_end.delete();
      run_packet.delete();
    endfunction

    // Queue what the reset lost, then a run to check. Every packet after the last confirmed run is
    // taken as lost, since it may have been cut or dropped.
    function void queue_recovery(bit core_was_reset, bit check_defaults);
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
        if (packet_kind[p] == PACKET_SPINOR || packet_kind[p] == PACKET_LINK)
          send_load(packet_kind[p] == PACKET_LINK, packet_bank[p], packet_first[p], packet_count[p]);
      if (core_was_reset && check_defaults)
        send_run(rng.chance(50));
      if (core_was_reset || config_lost) begin
        send_config(wanted_config);
        config_resends++;
      end
      send_run(rng.chance(50));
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
    function void pick_damage_site(config_t cfg, int avoid_bank);
      for (int d = 7; d >= 0; d--) begin
        coord_t box;
        box = dsl_model::neighbor_box(dsl_model::output_site(cfg, 1'b0, 0), 3'(d));
        if (dsl_model::site_bank(cfg, box) != avoid_bank) begin
          damage_bank = dsl_model::site_bank(cfg, box);
          damage_row = dsl_model::site_row(cfg, box);
          return;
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
  real      reset_length = 5.333;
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
  initial begin
    real period;
    real high;
    period = core_period_setting();
    high = $floor(period * 500.0) / 1000.0;
    forever begin
      #(period - high) clk_core = 1'b1;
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
      #(high);
      clk_fab = 1'b0;
      #(period - high);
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
    bench.resets++;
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
  task automatic recover(bit core_was_reset, bit check_defaults);
    bench.queue_recovery(core_was_reset, check_defaults);
    wait_idle(20000.0);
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
    for (int r = 0; r < 6; r++) begin
      bench.send_run(1'(r % 2));
      sites += dsl_model::output_sites(bench.wanted_config);
    end
    wait_header(first, 1000.0);
    start_time = bench.last_header_time;
    wait_idle(40000.0);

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
  endtask

  // TEST: CONFLICT
  task automatic measure_runs(int runs, output real cycles);
    int first;
    int sites;
    first = bench.packet_kind.size();
    sites = 0;
    for (int r = 0; r < runs; r++) begin
      bench.send_run(1'(r % 2));
      sites += dsl_model::output_sites(bench.engine_config);
    end
    wait_idle(60000.0);
    cycles = bench.site_cycles(first, sites);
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
    measure_runs(4, plain_cycles);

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
    measure_runs(4, skewed_cycles);

    $display("FIGURE conflict_site_cycles %0.3f", plain_cycles);
    $display("conflict: %0.3f cycles a site with the plain mapping, %0.3f skewed", plain_cycles, skewed_cycles);
    if (!(plain_cycles > skewed_cycles + 0.5))
      bench.fail("the plain mapping is not slower than the skewed mapping");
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
    for (int k = 0; k < 12; k++)
      reset_in_crossing(kind, k);
    for (int k = 0; k < 12; k++)
      reset_in_egress(kind, k);
    reset_in_backpressure(kind, 27);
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
          bench.send_run(bench.rng.chance(50));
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

  // MAIN
  initial begin
    core_period = core_period_setting();
    if (shift_clocks())
      fab_period = 10.0;
    if (core_period > 0.889)
      time_scale = core_period / 0.889;
    void'($value$plusargs("seed=%d", seed));
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    reset_length = 4.0 * ((core_period > fab_period) ? core_period : fab_period) + 0.001;
    bench = new(seed);

    fork
      begin
        #(400000.0);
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
      default: bench.fail($sformatf("unknown test %s", test_name));
    endcase
    wait_idle(40000.0);
    $display("%0d runs checked, %0d words, %0d resets, %0.1f ns", bench.dones, bench.words_received,
             bench.resets, $realtime);
    finish_test();
  end

endmodule
