// Testbench of the engine for loads of no rows and for runs offered while the core is in reset.
package dsl_engine_cases_bench_pkg;

  // FROM THE BENCH
  bit       judging = 1'b0;           // set once the first reset has acted

  // FROM THE BOUND CHECKER
  int       run_checkers = 0;
  int       held_runs = 0;            // runs that the gather accepted while the core was held

endpackage

module dsl_engine_cases_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import dsl_model_pkg::*;
  import dsl_engine_cases_bench_pkg::*;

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
  real      reset_length = 5.332;     // four cycles of the slower clock, the shortest reset allowed
  int       seed = 1;
  string    test_name = "zero_rows";

  function automatic int seed_setting();
    int value;
    value = 1;
    void'($value$plusargs("seed=%d", value));
    return value;
  endfunction

  function automatic real core_period_setting();
    real period;
    period = 0.889;
    void'($value$plusargs("period_ns=%f", period));
    return period;
  endfunction

  // CLOCKS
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

  // The fabric clock starts at an offset taken from the seed, so that runs see different phases.
  initial begin
    real high;
    high = $floor(fab_period * 500.0) / 1000.0;
    #(0.101 + 0.001 * real'((seed_setting() * 397) % 1200));
    forever begin
      clk_fab = 1'b1;
      last_fab_rise = $realtime;
      #(high) clk_fab = 1'b0;
      #(fab_period - high);
    end
  end

  // ERRORS
  int       errors = 0;

  // The checker bound inside the design is part of the project's own runs only, and +bound then
  // requires it. Sign-off's runs leave both out, since its bench may not look inside the design.
  bit       bound = 1'b0;

  function automatic void fail(string message);
    errors++;
    if (errors <= 30)
      $display("ERROR at %0.3f ns: %s", $realtime, message);
  endfunction

  task automatic finish_test();
    if (bound && run_checkers != 1)
      fail($sformatf("%0d run checkers bound in the gather, expected 1", run_checkers));
    if (errors + held_runs == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL (%0d errors)", errors + held_runs);
    $finish;
  endtask

  // MODEL STATE
  dsl_random    rng;
  dsl_random    noise;                // idle data and ready patterns
  dsl_block     block;
  config_t      engine_config;        // what the engine holds after every packet queued so far
  config_t      wanted_config;        // what the test wants the engine to hold

  // INGRESS
  typedef struct {
    logic [255:0] data;
    bit           first;
    bit           header;
    int           packet;
  } beat_t;

  beat_t        ingress_queue [$];
  beat_t        presented;
  bit           presenting = 1'b0;
  int           packets = 0;
  int           last_header = -1;     // highest packet whose header was accepted
  real          last_header_time = 0.0;

  always @(posedge clk_fab)
    if (judging) begin
      if (in_valid && in_ready === 1'b1) begin
        if (presented.header) begin
          last_header = presented.packet;
          last_header_time = $realtime;
        end
        presenting = 1'b0;
      end
      if (!presenting && ingress_queue.size() > 0) begin
        presented = ingress_queue.pop_front();
        presenting = 1'b1;
      end

      // idle cycles carry random data and a random first flag, which the engine must ignore
      in_valid <= presenting;
      in_first <= presenting ? presented.first : noise.chance(50);
      in_data <= presenting ? presented.data : {noise.bits128(), noise.bits128()};
    end

  // EGRESS
  logic [127:0] expected_words [$];
  longint       word_count = 0;       // words received or lost to a reset
  longint       run_end [$];          // word_count at which each pending run is complete
  real          word_time [$];        // when each word was taken, lost words left out
  int           out_ready_percent = 100;
  int           dones = 0;

  always @(posedge clk_fab)
    if (judging) begin
      if (out_valid === 1'b1 && out_ready) begin
        if (expected_words.size() == 0)
          fail($sformatf("egress word %h with no word expected", out_data));
        else begin
          logic [127:0] expected;
          expected = expected_words.pop_front();
          if (out_data !== expected)
            fail($sformatf("egress word %0d is %h, expected %h", word_count, out_data, expected));
          word_count++;
          word_time.push_back($realtime);
        end
      end
      out_ready <= noise.chance(out_ready_percent);
    end

  // DONE
  bit           previous_done = 1'b0;
  longint       core_cycles = 0;

  always @(posedge clk_core) begin
    core_cycles++;
    if (judging && done === 1'b1 && !previous_done) begin
      if (run_end.size() == 0)
        fail("done with no run pending");
      else begin
        if (word_count < run_end[0])
          fail($sformatf("done with %0d words of the run still to leave", run_end[0] - word_count));
        void'(run_end.pop_front());
        dones++;
      end
    end
    previous_done = done === 1'b1;
  end

  // RESET CHECK
  // A request sampled at the third clk_fab edge of a reset has closed the ingress port, and it stays
  // closed until the raw reset is released.
  int           fab_edges_in_reset = 0;

  always @(posedge clk_fab) begin
    fab_edges_in_reset = (!rst_core_n || !rst_fab_n) ? fab_edges_in_reset + 1 : 0;
    if (judging && fab_edges_in_reset >= 3 && in_ready !== 1'b0)
      fail($sformatf("in_ready is high at clk_fab edge %0d of a reset", fab_edges_in_reset));
  end

  // PACKETS
  function automatic int queue_packet(logic [255:0] header);
    beat_t beat;
    beat.data = header;
    beat.first = 1'b1;
    beat.header = 1'b1;
    beat.packet = packets;
    ingress_queue.push_back(beat);
    packets++;
    return beat.packet;
  endfunction

  function automatic void send_config(config_t cfg);
    void'(queue_packet(config_header(cfg)));
    engine_config = cfg;
  endfunction

  // rows are taken from the block image as it is now
  function automatic void send_load(bit is_link, int bank, int first, int count);
    void'(queue_packet(load_header(is_link, bank, first, count)));
    for (int j = 0; 2 * j < count; j++) begin
      beat_t beat;
      logic [127:0] low;
      logic [127:0] high;
      low = is_link ? block.link[bank][(first + 2 * j) % 256] : block.spinor[bank][(first + 2 * j) % 256];
      high = rng.bits128();
      if (2 * j + 1 < count)
        high = is_link ? block.link[bank][(first + 2 * j + 1) % 256] : block.spinor[bank][(first + 2 * j + 1) % 256];
      beat.data = {high, low};
      beat.first = 1'b0;
      beat.header = 1'b0;
      beat.packet = packets - 1;
      ingress_queue.push_back(beat);
    end
  endfunction

  function automatic void send_run(bit parity, selection_t selection = SELECT_TWIST);
    void'(queue_packet(run_header(parity, selection)));
    dsl_model::run_words(engine_config, block, parity, expected_words, selection);
    run_end.push_back(word_count + longint'(expected_words.size()));
  endfunction

  function automatic void send_other(int kind);
    logic [255:0] header;
    header = '0;
    header[3:0] = 4'(kind);
    void'(queue_packet(header));
  endfunction

  // every spinor row that a run of either parity reads, and every link row
  function automatic void load_block(config_t cfg);
    for (int b = 0; b < 8; b++)
      send_load(1'b0, b, 0, dsl_model::largest_row(cfg) + 1);
    for (int d = 0; d < 4; d++)
      send_load(1'b1, d, 0, 6 * dsl_model::output_sites(cfg));
  endfunction

  function automatic config_t random_config(int shift);
    config_t cfg;
    cfg = default_config();
    cfg.shift = 4'(shift);
    cfg.twist = rng.component(32768, 0) | 16'h0100;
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

  // the first row of the neighbor site that a run of the parity reads first through tile i
  function automatic void neighbor_rows(config_t cfg, bit parity, int tile, output int bank, output int row);
    coord_t box;
    box = dsl_model::neighbor_box(dsl_model::output_site(cfg, parity, 0), cfg.direction[tile]);
    bank = dsl_model::site_bank(cfg, box);
    row = dsl_model::site_row(cfg, box);
  endfunction

  // WAITING
  function automatic bit engine_idle();
    return ingress_queue.size() == 0 && !presenting && expected_words.size() == 0 && run_end.size() == 0;
  endfunction

  task automatic wait_idle(string label, real timeout_ns = 20000.0);
    real deadline;
    deadline = $realtime + timeout_ns;
    while (!engine_idle()) begin
      @(posedge clk_core);
      if ($realtime > deadline) begin
        fail($sformatf("%s: timeout with %0d words and %0d runs still expected, %0d beats unsent", label,
                       expected_words.size(), run_end.size(), ingress_queue.size() + int'(presenting)));
        finish_test();
      end
    end
    repeat (8) @(posedge clk_core);
  endtask

  task automatic wait_header(int packet, real timeout_ns = 5000.0);
    real deadline;
    deadline = $realtime + timeout_ns;
    while (last_header < packet) begin
      @(posedge clk_fab);
      if ($realtime > deadline) begin
        fail($sformatf("timeout waiting for packet %0d to be accepted", packet));
        finish_test();
      end
    end
  endtask

  task automatic wait_until(real time_ns);
    if (time_ns > $realtime)
      #(time_ns - $realtime);
  endtask

  // SETUP
  // A 2x2x2x2 block with random rows in every bank and a configuration with a nonzero twist, checked
  // by a run of each parity.
  task automatic setup(string label);
    wanted_config = random_config(1 + rng.below(3));
    block.fill(rng, 1024, 0);
    send_config(wanted_config);
    load_block(wanted_config);
    send_run(1'b0);
    send_run(1'b1);
    wait_idle({label, ": setup"}, 40000.0);
  endtask

  // TEST: ZERO_ROWS
  // A load header with a row count of zero takes no payload and writes no row, so the beat behind it
  // is the next header. Each case names a bank and first row that the next run reads.
  task automatic zero_rows_case(string label, int index);
    int bank;
    int row;
    bit parity;
    parity = 1'(index % 2);
    neighbor_rows(engine_config, parity, index % 8, bank, row);
    case (index % 6)
      // the run behind a spinor load of no rows
      0: begin
        send_load(1'b0, bank, row, 0);
        send_run(parity);
      end
      // a configuration behind a link load of no rows, then a run that must use it
      1: begin
        send_load(1'b1, bank % 4, 6, 0);
        wanted_config = random_config(2);
        send_config(wanted_config);
        send_run(parity);
      end
      // a load of rows behind it, into the same rows, which the run must read
      2: begin
        for (int r = row; r < row + 6; r++)
          block.spinor[bank][r] = rng.row(1024, 0);
        send_load(1'b0, bank, row, 0);
        send_load(1'b0, bank, row, 6);
        send_run(parity);
      end
      // two loads of no rows and a dropped header of another type
      3: begin
        send_load(1'b0, bank, row, 0);
        send_load(1'b1, 3, 250, 0);
        send_other(15);
        send_run(parity, SELECT_NEGATE);
      end
      // a one-row load behind it, at the last row with the highest bank
      4: begin
        block.spinor[7][255] = rng.row(1024, 0);
        block.spinor[bank][row + 1] = rng.row(1024, 0);
        send_load(1'b0, 7, 255, 0);
        send_load(1'b0, 7, 255, 1);
        send_load(1'b0, bank, row + 1, 0);
        send_load(1'b0, bank, row + 1, 1);
        send_run(parity, SELECT_HOP);
      end
      // the run behind a link load of no rows
      default: begin
        send_load(1'b1, index % 4, row, 0);
        send_run(parity);
      end
    endcase
    wait_idle(label, 5000.0);
  endtask

  // Behind a run, a load of no rows waits like any load until the run has written its last word into
  // the egress FIFO. Two runs back to back leave their words with the spacing of two sites, but the
  // run behind the load starts only then, and its first word needs more than 20 core cycles through
  // the gather, the tile slot and the twist unit.
  task automatic zero_rows_barrier(output real back_to_back, output real behind_load);
    longint first_end;
    wait_idle("zero_rows: before the back-to-back runs");
    word_time.delete();
    send_run(1'b0);
    first_end = expected_words.size();
    send_run(1'b1);
    wait_idle("zero_rows: back-to-back runs");
    back_to_back = (word_time[first_end] - word_time[first_end - 1]) / core_period;

    word_time.delete();
    send_run(1'b1);
    first_end = expected_words.size();
    send_load(1'b0, 2, 40, 0);
    send_run(1'b0);
    wait_idle("zero_rows: a run behind a load of no rows behind a run");
    behind_load = (word_time[first_end] - word_time[first_end - 1]) / core_period;
    if (behind_load < 20.0 || behind_load < back_to_back + 12.0)
      fail($sformatf("zero_rows: the run behind a load of no rows gave its first word %0.1f core cycles after the run before it, back to back %0.1f",
                     behind_load, back_to_back));
  endtask

  task automatic test_zero_rows();
    string labels [6];
    real back_to_back;
    real behind_load;
    labels = '{"a run behind a spinor load of no rows", "a configuration behind a link load of no rows",
               "a load of six rows behind a load of no rows", "two loads of no rows and another header",
               "one-row loads behind loads of no rows", "a run behind a link load of no rows"};
    setup("zero_rows");
    for (int round = 0; round < 2; round++)
      for (int index = 0; index < 6; index++)
        zero_rows_case($sformatf("zero_rows: %s", labels[index]), index + 6 * round);
    zero_rows_barrier(back_to_back, behind_load);

    // the same with back-pressure at the egress
    out_ready_percent = 60;
    for (int index = 0; index < 6; index++)
      zero_rows_case($sformatf("zero_rows: %s, with back-pressure", labels[index]), index);
    out_ready_percent = 100;
    $display("zero_rows: %0d runs checked, first word %0.1f core cycles after the run before it behind a load of no rows and %0.1f back to back",
             dones, behind_load, back_to_back);
  endtask

  // TEST: RESET_RUN
  // A run header is accepted, and a reset of the shortest length is asserted at one step of a window
  // from its acceptance at the port until after the walker would have taken it. The run is lost, with
  // no word and no done. A second run header offered from the edge at which the ports close must stay
  // offered through the reset and be taken at the first edge after they reopen, as the first packet
  // after the reset. It runs with the configuration that the reset leaves, which is the reset values
  // after a core reset and the kept configuration after a fabric reset.
  int           trials [3];
  int           reopen_fewest = 1000;
  int           reopen_most = 0;

  function automatic real edge_distance(real when, real rise, real period);
    real phase;
    phase = when - rise - period * $floor((when - rise) / period);
    return (phase > period / 2.0) ? phase - period : phase;
  endfunction

  // A reset edge on a clock edge would race the synchronizer in simulation, so it is moved 3 ps away.
  function automatic real clear_of_edges(real assertion);
    for (int pass = 0; pass < 4; pass++)
      for (int k = 0; k < 4; k++) begin
        real distance;
        distance = edge_distance(assertion + ((k % 2 == 1) ? reset_length : 0.0),
                                 (k < 2) ? last_core_rise : last_fab_rise, (k < 2) ? core_period : fab_period);
        if (distance > -0.002 && distance < 0.002)
          assertion = assertion - distance + ((distance < 0.0) ? -0.003 : 0.003);
      end
    return assertion;
  endfunction

  // kind 0 resets the core, 1 the fabric, 2 both, the fabric 0.4 ns later
  task automatic reset_run_trial(int kind, real offset);
    int packet;
    int edges;
    bit parity;
    parity = rng.chance(50);
    packet = packets;
    send_run(parity, selection_t'(rng.below(3)));
    wait_header(packet);
    wait_until(clear_of_edges(last_header_time + offset));

    // The first run is lost with whatever it left in flight.
    word_count += longint'(expected_words.size());
    expected_words.delete();
    run_end.delete();
    if (kind != 1)
      engine_config = default_config();
    fork
      if (kind != 1) begin
        rst_core_n = 1'b0;
        #(reset_length);
        rst_core_n = 1'b1;
      end
      if (kind != 0) begin
        #((kind == 2) ? 0.4 : 0.0);
        rst_fab_n = 1'b0;
        #(reset_length);
        rst_fab_n = 1'b1;
      end
      begin
        @(posedge clk_fab);
        for (int edge_count = 1; in_ready !== 1'b0 && edge_count < 4; edge_count++)
          @(posedge clk_fab);
        send_run(!parity, selection_t'(rng.below(3)));
      end
    join

    edges = 0;
    while (last_header < packet + 1) begin
      @(posedge clk_fab);
      edges++;
      if (edges > 200) begin
        fail($sformatf("reset_run: the run offered during a %s reset was not taken after it",
                       (kind == 0) ? "core" : (kind == 1) ? "fabric" : "double"));
        finish_test();
      end
    end
    if (edges < reopen_fewest)
      reopen_fewest = edges;
    if (edges > reopen_most)
      reopen_most = edges;
    if (kind != 1)
      send_config(wanted_config);
    wait_idle("reset_run: the run offered during the reset");
    trials[kind]++;
  endtask

  task automatic test_reset_run();
    real latency;
    real step;
    int points;
    setup("reset_run");

    // the run's latency from its header at the port to its first word
    word_time.delete();
    send_run(1'b0);
    wait_header(packets - 1);
    latency = -last_header_time;
    wait_idle("reset_run: a run alone");
    latency += word_time[0];

    step = 0.97 * core_period / 4.0;
    points = int'($ceil(16.0 / step));
    if (latency < 16.0 + 2.0 * reset_length)
      fail($sformatf("reset_run: a run's first word leaves %0.1f ns after its header, inside the window", latency));
    for (int k = 0; k < points; k++)
      for (int kind = 0; kind < 3; kind++)
        reset_run_trial(kind, real'(k) * step + 0.011 * real'(kind));
    $display("reset_run: first word %0.1f ns after the run header, resets at %0d steps of %0.3f ns from the header's acceptance",
             latency, points, step);
    $display("reset_run: %0d core, %0d fabric and %0d double resets, each with the run before it lost and the run offered during it taken %0d to %0d clk_fab edges after its release",
             trials[0], trials[1], trials[2], reopen_fewest, reopen_most);
  endtask

  // MAIN
  initial begin
    seed = seed_setting();
    core_period = core_period_setting();
    void'($value$plusargs("test=%s", test_name));
    reset_length = 4.0 * ((core_period > fab_period) ? core_period : fab_period);
    rng = new(longint'(seed));
    noise = new(longint'(seed) + 1000);
    block = new();
    engine_config = default_config();
    wanted_config = default_config();

    fork
      begin
        #(200000.0);
        fail("watchdog: the test did not finish");
        finish_test();
      end
    join_none

    // Nothing is judged before the first reset has acted.
    rst_core_n = 1'b0;
    rst_fab_n = 1'b0;
    #(30.0);
    rst_core_n = 1'b1;
    rst_fab_n = 1'b1;
    repeat (4) @(posedge clk_fab);
    judging = 1'b1;
    bound = $test$plusargs("bound");
    if (bound && run_checkers != 1) begin
      fail($sformatf("%0d run checkers bound in the gather, expected 1", run_checkers));
      finish_test();
    end

    $display("test %s, seed %0d, clk_core %0.3f ns", test_name, seed, core_period);
    case (test_name)
      "zero_rows": test_zero_rows();
      "reset_run": test_reset_run();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    wait_idle("end of test", 40000.0);
    $display("%0d runs checked, %0d words, %0.1f ns", dones, word_count, $realtime);
    finish_test();
  end

endmodule
