// Testbench of the ingress FIFO with its stage register, its register files and the engine's reset control.
package dsl_ingress_fifo_bench_pkg;

  // FROM THE BENCH
  bit       judging = 1'b0;           // set once the first reset has acted
  bit       fab_reset = 1'b0;         // the FIFO's reset inputs, as the bench drives them
  bit       core_reset = 1'b0;
  int       tracked_serial = -1;

  // FROM THE REGISTER-FILE CHECKERS
  int       lanes = 0;
  int       row_errors = 0;
  int       rows_written = 0;         // writes since the last fabric reset
  int       rows_read = 0;            // reads since the last core reset
  bit       stage_busy = 1'b0;        // write enable, which the stage drives while it holds a beat
  real      tracked_write_time = 0.0;

  // FROM THE STAGE CLOCK GATE CHECKERS
  int       gates = 0;
  int       gate_errors = 0;

  // FROM THE READ DATA CHECKERS
  localparam int LONG_IDLE = 200;     // read clock edges with no read that count as a long gap
  int       data_lanes = 0;
  int       data_errors = 0;
  string    wrappers [$];             // instance path of every wrapper checked
  int       wrapper_halves [string];  // address bit 6 values that each wrapper's accesses used, as a mask
  int       back_to_back [2];         // reads of row 63 then 64, and of 127 then 0, at consecutive edges
  int       across_gap [2];           // the same pairs a long gap apart
  int       held_gaps [2];            // long gaps after a read of the low or the high half
  int       held_written [2];         // the same gaps with both halves written in them
  int       write_read_cycles [2][2]; // fabric cycles with a write of one half and a read of one half
  int       same_offset_cycles = 0;   // a write and a read of the same row of different halves

  // FROM THE HALF CHECKERS
  int       halves = 0;
  int       half_errors = 0;
  int       half_bits [string];       // address bit 6 of each half's accesses, -1 before the first

endpackage

module dsl_ingress_fifo_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import dsl_ingress_fifo_bench_pkg::*;

  localparam int DEPTH = 128;
  localparam int LANES = 4;
  localparam int SLOTS = 2;           // words the core side reads ahead into its output slots
  localparam int STAGE_GATES = 16;

  // SETTINGS
  real      core_period = 0.889;
  real      fab_period = 1.333;
  real      reset_length = 5.332;     // four cycles of the slower clock, the shortest reset allowed
  int       seed = 1;
  string    test_name = "full";

  function automatic int seed_setting();
    int value;
    value = 1;
    void'($value$plusargs("seed=%d", value));
    return value;
  endfunction

  // CLOCKS
  logic     clk_core = 1'b0;
  logic     clk_fab = 1'b0;
  real      fab_stretch = 0.0;        // added once to the next low phase of clk_fab
  real      last_core_rise = 0.0;
  real      last_fab_rise = 0.0;

  // +core_ns moves the core clock off its nominal period, to runs where the core side overtakes
  // the fabric side's synchronizer latency or falls behind the fabric rate.
  function automatic real core_period_setting();
    real period;
    period = 0.889;
    void'($value$plusargs("period_ns=%f", period));
    void'($value$plusargs("core_ns=%f", period));
    return period;
  endfunction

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
      if (fab_stretch > 0.0) begin
        #(fab_stretch);
        fab_stretch = 0.0;
      end
    end
  end

  // RESETS
  // Raw resets go through the engine's reset control, as in the engine. In direct mode the bench
  // drives the FIFO's reset, open and hold inputs itself, so that a reset can reach the fabric side
  // in the same cycle as the port closes, with a beat still in the stage.
  logic     rst_core_n = 1'b0;
  logic     rst_fab_n = 1'b0;
  logic     control_core_hold;
  logic     control_core_rst;
  logic     control_fab_rst;
  logic     control_fab_open;

  dsl_reset_ctrl u_reset_ctrl (
    .clk_core      (clk_core),
    .clk_fab       (clk_fab),
    .rst_core_n    (rst_core_n),
    .rst_fab_n     (rst_fab_n),
    .core_hold     (control_core_hold),
    .core_stopping (),
    .core_rst      (control_core_rst),
    .fab_close     (),
    .fab_rst       (control_fab_rst),
    .fab_open      (control_fab_open)
  );

  logic     direct = 1'b0;
  logic     direct_core_hold = 1'b0;
  logic     direct_core_rst = 1'b0;
  logic     direct_fab_rst = 1'b0;
  logic     direct_fab_open = 1'b1;
  logic     hold_core = 1'b0;         // the bench keeps the core side from reading
  logic     hold_core_applied = 1'b0;

  // The bench's hold is applied at a falling clk_core edge. Set at a rising edge, it would race the
  // read clock gate's latch, which could close on the old value while the read pointer takes the new.
  always @(negedge clk_core)
    hold_core_applied <= hold_core;

  logic     core_hold;
  logic     core_rst;
  logic     fab_rst;
  logic     fab_open;

  assign core_hold = (direct ? direct_core_hold : control_core_hold) || hold_core_applied;
  assign core_rst = direct ? direct_core_rst : control_core_rst;
  assign fab_rst = direct ? direct_fab_rst : control_fab_rst;
  assign fab_open = direct ? direct_fab_open : control_fab_open;

  // DUT
  logic         in_valid = 1'b0;
  logic         in_first = 1'b0;
  logic [255:0] in_data = '0;
  logic         in_ready;
  logic         rd_valid;
  logic [255:0] rd_data;
  logic         rd_ready = 1'b0;

  dsl_ingress_fifo dut (
    .clk_fab   (clk_fab),
    .fab_rst   (fab_rst),
    .fab_open  (fab_open),
    .in_valid  (in_valid),
    .in_first  (in_first),
    .in_data   (in_data),
    .in_ready  (in_ready),
    .clk_core  (clk_core),
    .core_rst  (core_rst),
    .core_hold (core_hold),
    .rd_valid  (rd_valid),
    .rd_data   (rd_data),
    .rd_ready  (rd_ready)
  );

  always @(fab_rst)
    fab_reset = fab_rst === 1'b1;

  always @(core_rst)
    core_reset = core_rst === 1'b1;

  // ERRORS
  int       errors = 0;

  // The register-file and clock-gate checks need their checkers bound to every wrapper, and +pins
  // then requires them. Sign-off's runs leave both out, since its bench may not look inside the design.
  // +split adds the half checkers, bound to both halves of every wrapper of two 64-row files.
  bit       pins = 1'b0;
  bit       split = 1'b0;

  // Each wrapper must hold two checked halves, and the accesses of each value of address bit 6 that
  // the test made must have gone to exactly one of them.
  task automatic check_halves();
    if (halves != 2 * LANES)
      fail($sformatf("%0d register file halves checked, expected %0d", halves, 2 * LANES));
    foreach (wrappers[w]) begin
      int found [2];
      int held;
      int used;
      found = '{0, 0};
      held = 0;
      used = wrapper_halves.exists(wrappers[w]) ? wrapper_halves[wrappers[w]] : 0;
      foreach (half_bits[place])
        if (place.len() > wrappers[w].len() && place.substr(0, wrappers[w].len()) == {wrappers[w], "."}) begin
          held++;
          if (half_bits[place] >= 0)
            found[half_bits[place]]++;
        end
      if (held != 2)
        fail($sformatf("%s: %0d halves checked, expected 2", wrappers[w], held));
      for (int half = 0; half < 2; half++)
        if (found[half] != int'(used[half]))
          fail($sformatf("%s: %0d halves took the accesses of rows %s, expected %0d", wrappers[w], found[half],
                         (half == 0) ? "0 to 63" : "64 to 127", int'(used[half])));
    end
  endtask

  task automatic finish_test();
    int all_errors;
    if (pins && lanes != LANES)
      fail($sformatf("%0d register files checked, expected %0d", lanes, LANES));
    if (pins && data_lanes != LANES)
      fail($sformatf("%0d register files with their read data checked, expected %0d", data_lanes, LANES));
    if (pins && gates != STAGE_GATES)
      fail($sformatf("%0d stage clock gates checked, expected %0d", gates, STAGE_GATES));
    if (pins && split)
      check_halves();
    all_errors = errors + row_errors + gate_errors + data_errors + half_errors;
    if (all_errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL (%0d errors)", all_errors);
    $finish;
  endtask

  function automatic void fail(string message);
    errors++;
    if (errors <= 30)
      $display("ERROR at %0.3f ns: %s", $realtime, message);
  endfunction

  // RANDOM NUMBERS
  // A generator of its own, so that both simulators draw the same stimulus from a seed.
  logic [63:0] random_state = 64'h9e37_79b9_7f4a_7c15;

  function automatic logic [31:0] random_word();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 7);
    random_state = random_state ^ (random_state << 17);
    return random_state[63:32];
  endfunction

  function automatic int random_below(int limit);
    return int'(random_word() % 32'(limit));
  endfunction

  function automatic bit chance(int percent);
    return random_below(100) < percent;
  endfunction

  // SENDER
  // Each beat carries its serial number in the low 32 bits of every lane and random bits above.
  typedef struct packed {
    logic         first;
    logic [255:0] data;
  } beat_t;

  beat_t    send_queue [$];
  int       gap_percent = 0;          // chance of an idle cycle before a beat is offered
  int       serial = 0;

  function automatic beat_t make_beat(bit first);
    beat_t beat;
    beat.first = first;
    for (int lane = 0; lane < LANES; lane++) begin
      beat.data[64 * lane +: 32] = 32'(serial);
      beat.data[64 * lane + 32 +: 32] = random_word();
    end
    serial++;
    return beat;
  endfunction

  function automatic void queue_packet(int beats, bit with_header = 1'b1);
    for (int k = 0; k < beats; k++)
      send_queue.push_back(make_beat(with_header && k == 0));
  endfunction

  // SCOREBOARD STATE
  logic [255:0] expected [$];         // beats pushed and not yet delivered
  bit       aligned_model = 1'b0;     // a first beat was accepted since the last reset
  longint   fab_edges = 0;
  longint   accepted = 0;             // beats accepted, pushed or dropped
  longint   pushed = 0;
  longint   dropped = 0;
  longint   delivered = 0;
  longint   refusals = 0;             // edges with a beat offered, the ports open and in_ready low
  longint   last_push_edge = 0;
  longint   first_push_edge = -1;
  int       pushed_since_reset = 0;
  int       flushed = 0;              // beats accepted before a reset and never delivered
  int       staged_at_close = 0;      // ports closed by a reset with a beat in the stage
  int       staged_at_reset = 0;      // fabric reset with a beat in the stage
  int       staged_at_core_reset = 0; // core reset with a beat in the stage
  bit       fab_rst_previous = 1'b0;
  bit       fab_open_previous = 1'b0;
  bit       stage_written;            // the stage holds a beat at this clk_fab edge
  int       empty_edges = 0;          // clk_fab edges since a beat was last in the FIFO

  // The edge after the push that fills the FIFO, and the first refusal after a fill, record the
  // state of the stage and the register files.
  bit       full_pending = 1'b0;
  bit       full_seen = 1'b0;
  bit       full_in_ready = 1'b0;
  bit       full_stage = 1'b0;
  int       full_written = 0;
  bit       watch_refusal = 1'b0;
  int       refusal_held = 0;         // beats in the FIFO at the first refusal

  // beats in the register files and the stage, from the pins
  function automatic int held_beats();
    return pushed_since_reset - rows_read;
  endfunction

  // Both sides of the FIFO start at row 0 after any reset, so a beat's row is its push count since
  // the reset, modulo the depth.
  int       row_of_serial [int];

  // a beat whose acceptance and register-file write are timed
  real      tracked_accept_time = 0.0;
  bit       tracked_delivered = 1'b0;

  // INGRESS DRIVER AND CHECKS, once per clk_fab edge
  always @(posedge clk_fab) begin
    fab_edges++;
    stage_written = stage_busy;

    // in_ready falls only when the FIFO is full or the ports are closed. An empty FIFO must be
    // open at once after a reset, and four edges after its last word left, once the read pointer
    // has crossed.
    empty_edges = (expected.size() == 0) ? empty_edges + 1 : 0;
    if (judging) begin
      if (fab_rst === 1'b1 && in_ready !== 1'b0)
        fail("in_ready is high while the fabric side is in reset");
      else if (fab_open === 1'b0 && in_ready !== 1'b0)
        fail("in_ready is high while the ports are closed");
      else if ($isunknown(in_ready))
        fail("in_ready is unknown");
      else if (fab_open === 1'b1 && in_ready !== 1'b1 && (pushed_since_reset == 0 || empty_edges > 4))
        fail("in_ready is low with the ports open and the FIFO empty");
    end

    if (full_pending) begin
      full_pending = 1'b0;
      full_seen = 1'b1;
      full_in_ready = in_ready === 1'b1;
      full_stage = stage_written;
      full_written = rows_written - rows_read;
    end

    // acceptance and alignment
    if (in_valid && in_ready === 1'b1) begin
      accepted++;
      if (in_first)
        aligned_model = 1'b1;
      if (aligned_model) begin
        expected.push_back(in_data);
        pushed++;
        pushed_since_reset++;
        row_of_serial[int'(in_data[31:0])] = (pushed_since_reset - 1) % DEPTH;
        if (first_push_edge < 0)
          first_push_edge = fab_edges;
        last_push_edge = fab_edges;
        if (pins && held_beats() > DEPTH)
          fail($sformatf("beat %0d accepted with %0d beats pushed and %0d rows read since the reset",
                         in_data[31:0], pushed_since_reset, rows_read));
        if (expected.size() > DEPTH + SLOTS)
          fail($sformatf("beat %0d accepted with %0d beats in the FIFO", in_data[31:0], expected.size()));
        if (expected.size() == DEPTH)
          full_pending = 1'b1;
        if (int'(in_data[31:0]) == tracked_serial)
          tracked_accept_time = $realtime;
      end else
        dropped++;
    end
    if (in_valid && in_ready === 1'b0 && fab_open === 1'b1) begin
      refusals++;
      if (watch_refusal) begin
        watch_refusal = 1'b0;
        refusal_held = expected.size();
      end
    end

    // closing and reset
    if (fab_open_previous && fab_open === 1'b0 && stage_written)
      staged_at_close++;
    if (!fab_rst_previous && fab_rst === 1'b1 && stage_written)
      staged_at_reset++;
    fab_open_previous = fab_open === 1'b1;
    fab_rst_previous = fab_rst === 1'b1;
    if (fab_rst === 1'b1) begin
      aligned_model = 1'b0;
      flushed += expected.size();
      expected.delete();
      pushed_since_reset = 0;
    end

    // next beat, which stays offered until it is taken
    if (!in_valid || in_ready === 1'b1) begin
      if (send_queue.size() > 0 && !chance(gap_percent)) begin
        beat_t beat;
        beat = send_queue.pop_front();
        in_valid <= 1'b1;
        in_first <= beat.first;
        in_data <= beat.data;
      end else begin
        // idle cycles carry random data and a random first flag, which the FIFO must ignore
        in_valid <= 1'b0;
        in_first <= chance(50);
        in_data <= {random_word(), random_word(), random_word(), random_word(),
                    random_word(), random_word(), random_word(), random_word()};
      end
    end
  end

  // CORE SIDE DRIVER AND CHECKS, once per clk_core edge
  int       drain_percent = 100;      // chance of rd_ready high in a cycle
  int       pops_allowed = -1;        // words the core side may still take, -1 for no limit

  bit       core_rst_previous = 1'b0;
  int       pops_since_reset = 2;     // words taken since the last core reset, counted up to two

  // rows of consecutive words across each half boundary, 63 then 64 and 127 then 0, taken in
  // consecutive clk_core cycles or a long gap apart
  longint   core_edges = 0;
  longint   delivered_edge = 0;
  int       delivered_row = -1;
  int       boundary_words [2][2];

  function automatic void track_row(int serial_number);
    int row;
    row = row_of_serial.exists(serial_number) ? row_of_serial[serial_number] : -1;
    row_of_serial.delete(serial_number);
    if (delivered_row >= 0 && row >= 0 && row % 64 == 0 && row == (delivered_row + 1) % DEPTH) begin
      if (core_edges - delivered_edge == 1)
        boundary_words[row / 64 == 1 ? 0 : 1][0]++;
      else if (core_edges - delivered_edge > LONG_IDLE)
        boundary_words[row / 64 == 1 ? 0 : 1][1]++;
    end
    delivered_row = row;
    delivered_edge = core_edges;
  endfunction

  always @(posedge clk_core) begin
    core_edges++;
    if (!core_rst_previous && core_rst === 1'b1 && stage_busy)
      staged_at_core_reset++;
    core_rst_previous = core_rst === 1'b1;
    if (judging && core_hold === 1'b1 && rd_valid !== 1'b0)
      fail("rd_valid is high while the core side is held");
    else if (judging && $isunknown(rd_valid))
      fail("rd_valid is unknown");
    // The core reset clears both output slots, and rd_data shows the slot at the head while the
    // head is empty, so it is zero until a word has passed through each slot.
    if (judging && rd_valid === 1'b0 && core_hold === 1'b0 && pops_since_reset < SLOTS && rd_data !== '0)
      fail("rd_data is not zero in an output slot that no word has reached since the core reset");
    if (rd_valid === 1'b1 && rd_ready) begin
      if (expected.size() == 0)
        fail($sformatf("beat %0d delivered with no beat expected", rd_data[31:0]));
      else begin
        if (rd_data !== expected[0])
          fail($sformatf("beat %0d delivered, expected beat %0d", rd_data[31:0], expected[0][31:0]));
        void'(expected.pop_front());
      end
      if (int'(rd_data[31:0]) == tracked_serial)
        tracked_delivered = 1'b1;
      track_row(int'(rd_data[31:0]));
      delivered++;
      if (pops_since_reset < SLOTS)
        pops_since_reset++;
      if (pops_allowed > 0)
        pops_allowed--;
    end
    if (core_rst === 1'b1) begin
      flushed += expected.size();
      expected.delete();
      pops_since_reset = 0;
      delivered_row = -1;
    end
    rd_ready <= (pops_allowed != 0) && chance(drain_percent);
  end

  // PACING
  // While pacing is on, the core side may take one word for each clk_fab edge, so a stream keeps
  // the FIFO at the fill it started with.
  bit       pacing = 1'b0;

  always @(posedge clk_fab)
    if (pacing)
      pops_allowed++;

  // WAITING
  task automatic wait_fab(int cycles);
    repeat (cycles) @(posedge clk_fab);
  endtask

  task automatic wait_core(int cycles);
    repeat (cycles) @(posedge clk_core);
  endtask

  task automatic wait_until(real time_ns);
    if (time_ns > $realtime)
      #(time_ns - $realtime);
  endtask

  // Everything queued is sent and every beat pushed is delivered.
  task automatic wait_drained(int timeout_cycles = 4000);
    int cycles;
    cycles = 0;
    while (send_queue.size() > 0 || in_valid || expected.size() > 0) begin
      @(posedge clk_fab);
      cycles++;
      if (cycles > timeout_cycles) begin
        fail($sformatf("timeout: %0d beats unsent, %0d beats not delivered", send_queue.size(), expected.size()));
        finish_test();
      end
    end
    wait_fab(2);
  endtask

  task automatic wait_open(int timeout_cycles = 200);
    int cycles;
    cycles = 0;
    while (fab_open !== 1'b1 || core_hold !== 1'b0) begin
      @(posedge clk_fab);
      cycles++;
      if (cycles > timeout_cycles) begin
        fail("timeout waiting for the ports to reopen");
        finish_test();
      end
    end
  endtask

  // RAW RESETS
  // Each reset starts at its offset from now and lasts its length; a length of zero leaves it alone.
  int       resets = 0;
  int       reopen_fewest = 1000;
  int       reopen_most = 0;

  task automatic raw_reset(real core_start, real core_length, real fab_start, real fab_length);
    int edges;
    fork
      if (core_length > 0.0) begin
        #(core_start);
        rst_core_n = 1'b0;
        #(core_length);
        rst_core_n = 1'b1;
      end
      if (fab_length > 0.0) begin
        #(fab_start);
        rst_fab_n = 1'b0;
        #(fab_length);
        rst_fab_n = 1'b1;
      end
    join
    resets++;
    edges = 0;
    while (in_ready !== 1'b1 || fab_open !== 1'b1) begin
      @(posedge clk_fab);
      edges++;
      if (edges > 200) begin
        fail("in_ready did not rise after a reset");
        finish_test();
      end
    end
    if (edges < reopen_fewest)
      reopen_fewest = edges;
    if (edges > reopen_most)
      reopen_most = edges;
  endtask

  // kind 0 resets the core, 1 the fabric, 2 both
  task automatic reset_of_kind(int kind, real length, real offset = 0.0);
    raw_reset((kind == 2 && offset < 0.0) ? -offset : 0.0, (kind == 1) ? 0.0 : length,
              (kind == 2 && offset > 0.0) ? offset : 0.0, (kind == 0) ? 0.0 : length);
  endtask

  function automatic string kind_name(int kind);
    return (kind == 0) ? "core" : (kind == 1) ? "fabric" : "both";
  endfunction

  // MODULE RESETS
  // The FIFO's own inputs, driven by the bench from the next clk_fab edge: the ports close and the
  // core side is held there, and the reset of each side starts there too unless the other side goes
  // first. A beat accepted at that edge is still in the stage when the fabric reset acts, and in
  // the stage or being written while the core reset acts. The ports reopen three cycles of each
  // clock after both sides have left reset, when both pointers have crossed. With the core side
  // first, the read pointer has crossed before the fabric reset ends, so the port opens in the
  // first cycle after it, and the core side is held until the cleared write pointer has crossed.
  // order 0: fabric side first, 1: core side first, 2: together
  task automatic module_reset(int order, int fab_cycles, int core_cycles);
    @(posedge clk_fab);
    direct_fab_open <= 1'b0;
    direct_core_hold <= 1'b1;
    if (order != 1)
      direct_fab_rst <= 1'b1;
    if (order != 0)
      direct_core_rst <= 1'b1;
    if (order == 0) begin
      wait_fab(fab_cycles);
      direct_fab_rst <= 1'b0;
      @(posedge clk_core);
      direct_core_rst <= 1'b1;
      wait_core(core_cycles);
      direct_core_rst <= 1'b0;
    end else if (order == 1) begin
      @(posedge clk_core);
      wait_core(core_cycles);
      direct_core_rst <= 1'b0;
      @(posedge clk_fab);
      direct_fab_rst <= 1'b1;
      wait_fab(fab_cycles);
      direct_fab_rst <= 1'b0;
      direct_fab_open <= 1'b1;
    end else
      fork
        begin
          wait_fab(fab_cycles);
          direct_fab_rst <= 1'b0;
        end
        begin
          @(posedge clk_core);
          wait_core(core_cycles);
          direct_core_rst <= 1'b0;
        end
      join
    wait_fab(3);
    wait_core(3);
    direct_core_hold <= 1'b0;
    @(posedge clk_fab);
    direct_fab_open <= 1'b1;
    resets++;
    wait_open();
  endtask

  function automatic string order_name(int order);
    return (order == 0) ? "fabric side first" : (order == 1) ? "core side first" : "together";
  endfunction

  // Control passes between the reset control and the bench only while both leave the ports open.
  task automatic use_direct(bit on);
    wait_open();
    @(negedge clk_fab);
    direct_fab_open = 1'b1;
    direct_core_hold = 1'b0;
    direct_fab_rst = 1'b0;
    direct_core_rst = 1'b0;
    direct = on;
  endtask

  // While the ports are closed the sender drops the rest of its packet and offers a new first
  // beat. With withdraw it takes that beat back two cycles later and offers a payload beat instead,
  // which must be dropped: only a first beat that is accepted aligns the FIFO.
  task automatic offer_while_closed(bit withdraw);
    while (fab_open === 1'b1)
      @(posedge clk_fab);
    @(negedge clk_fab);
    send_queue.delete();
    in_valid = 1'b1;
    in_first = 1'b1;
    in_data = make_beat(1'b1).data;
    if (withdraw) begin
      repeat (2) @(negedge clk_fab);
      if (fab_open !== 1'b1) begin
        in_first = 1'b0;
        in_data = make_beat(1'b0).data;
      end
    end
  endtask

  // TEST: FULL
  // The core side is held, so the register files alone hold the beats, and in_ready must fall on
  // the edge that accepts the 128th beat, which is then in the stage.
  task automatic fill_held(int gaps, int beats);
    longint refusals_before;
    hold_core = 1'b1;
    gap_percent = gaps;
    refusals_before = refusals;
    full_seen = 1'b0;
    watch_refusal = 1'b1;
    queue_packet(beats);
    while (expected.size() < DEPTH && send_queue.size() > 0)
      @(posedge clk_fab);
    wait_fab(60);
    if (expected.size() != DEPTH)
      fail($sformatf("%0d beats held with the core side stopped, expected %0d", expected.size(), DEPTH));
    if (!full_seen)
      fail("the FIFO never held 128 beats");
    else if (full_in_ready)
      fail("in_ready is high after the 128th beat");
    else if (pins && (!full_stage || full_written != DEPTH - 1))
      fail($sformatf("after the 128th beat %0d rows were written and the stage %s, expected %0d and a staged beat",
                     full_written, full_stage ? "full" : "empty", DEPTH - 1));
    if (watch_refusal)
      fail("no beat was refused after the FIFO filled");
    else if (refusal_held != DEPTH)
      fail($sformatf("first beat refused with %0d beats held, expected %0d", refusal_held, DEPTH));
    if (pins && rows_written - rows_read != DEPTH)
      fail($sformatf("%0d rows written while full, expected %0d", rows_written - rows_read, DEPTH));
    $display("full: %0d beats held with the core side stopped and %0d%% gaps, in_ready low after the 128th with %0d rows written and the stage %s, %0d refusals",
             expected.size(), gaps, full_written, full_stage ? "full" : "empty", refusals - refusals_before);
    watch_refusal = 1'b0;
    hold_core = 1'b0;
    gap_percent = 0;
    wait_drained();
  endtask

  // With the core side free but rd_ready low, the output slots take words, and every free row is
  // filled again. Each check waits for the read pointer to cross.
  task automatic check_refilled(string label);
    for (int cycles = 0; cycles < 400 && expected.size() < DEPTH + SLOTS; cycles++)
      @(posedge clk_fab);
    wait_fab(40);
    if (expected.size() != DEPTH + SLOTS)
      fail($sformatf("%s: %0d beats in the FIFO, expected %0d", label, expected.size(), DEPTH + SLOTS));
    if (pins && held_beats() != DEPTH)
      fail($sformatf("%s: %0d beats pushed and %0d rows read, expected %0d beats held", label, pushed_since_reset,
                     rows_read, DEPTH));
  endtask

  task automatic test_full();
    fill_held(0, DEPTH + 40);
    fill_held(40, DEPTH + 20);
    fill_held(0, DEPTH + 1);

    // rd_ready low: the slots hold two words beyond the register files
    pops_allowed = 0;
    queue_packet(DEPTH + 700);
    check_refilled("rd_ready low");
    $display("full: %0d beats held with rd_ready low%s", expected.size(),
             pins ? $sformatf(", %0d of them in the register files and the stage", held_beats()) : "");

    // some words taken at a time, past the pointers' wrap
    for (int round = 0; round < 24; round++) begin
      pops_allowed = 1 + random_below(24);
      while (pops_allowed > 0)
        @(posedge clk_core);
      check_refilled($sformatf("round %0d", round));
    end
    $display("full: refilled after each of 24 partial drains, %0d beats pushed and %0d rows read",
             pushed_since_reset, rows_read);
    pops_allowed = -1;
    wait_drained();

    // the same after the wrap, with the core side held again
    fill_held(25, DEPTH + 10);
  endtask

  // TEST: RATE
  // One beat a clk_fab cycle while the core side drains.
  task automatic send_at_rate(int beats, int drain);
    longint start_pushed;
    longint start_refusals;
    longint start_edge;
    drain_percent = drain;
    start_pushed = pushed;
    start_refusals = refusals;
    first_push_edge = -1;
    queue_packet(beats);
    wait_drained(beats * 4);
    start_edge = first_push_edge;
    if (pushed - start_pushed != beats || refusals != start_refusals || last_push_edge - start_edge + 1 != beats)
      fail($sformatf("%0d beats took %0d clk_fab cycles with %0d refusals", pushed - start_pushed,
                     last_push_edge - start_edge + 1, refusals - start_refusals));
    $display("rate: %0d beats in %0d clk_fab cycles, %0d refused, rd_ready high in %0d%% of clk_core cycles",
             pushed - start_pushed, last_push_edge - start_edge + 1, refusals - start_refusals, drain);
    drain_percent = 100;
  endtask

  task automatic test_rate();
    send_at_rate(1500, 100);
    send_at_rate(1200, 75);
  endtask

  // TEST: RESETS
  // A reset in mid-traffic, with a packet offered at the first edge after the ports reopen or behind
  // the tail of the cut packet, which must be dropped.
  task automatic reset_in_traffic(int kind, int variant);
    bit header_first;
    header_first = variant % 2 == 0;
    gap_percent = (variant % 3) * 20;
    drain_percent = (variant % 4 == 3) ? 0 : 100 - 15 * (variant % 3);
    hold_core = variant % 5 == 4;
    queue_packet(300);
    wait_fab(10 + random_below(200));
    if (hold_core || drain_percent == 0) begin
      // a full FIFO, with the last beat in the stage or just written
      while (in_ready !== 1'b0)
        @(posedge clk_fab);
      wait_fab(random_below(3));
    end
    if (header_first)
      fork
        reset_of_kind(kind, reset_length * (1.0 + real'(variant % 3)), 0.37 * real'(variant % 7 - 3));
        offer_while_closed(variant % 4 == 2);
      join
    else
      reset_of_kind(kind, reset_length * (1.0 + real'(variant % 3)), 0.37 * real'(variant % 7 - 3));
    hold_core = 1'b0;
    drain_percent = 100;
    gap_percent = 0;
    if (header_first) begin
      queue_packet(5, 1'b0);
      queue_packet(4);
    end else begin
      send_queue.delete();
      queue_packet(3, 1'b0);
      queue_packet(6);
    end
    wait_drained();
  endtask

  // The same reset kinds on the FIFO's own inputs, with a beat in the stage when the fabric side
  // enters reset unless the core side goes first.
  task automatic module_reset_in_traffic(int order, int variant);
    gap_percent = (variant % 2) * 30;
    drain_percent = 100 - 20 * (variant % 3);
    queue_packet(200);
    wait_fab(20 + random_below(150));
    module_reset(order, 1 + variant % 4, 1 + (variant + 1) % 4);
    gap_percent = 0;
    drain_percent = 100;
    if (variant % 2 == 0) begin
      send_queue.delete();
      queue_packet(4, 1'b0);
    end
    queue_packet(6);
    wait_drained();
  endtask

  task automatic test_reset(int kind);
    int staged_before;
    for (int variant = 0; variant < 16; variant++)
      reset_in_traffic(kind, variant);
    $display("reset_%s: %0d resets through the reset control, ports closed with a beat in the stage %0d times, reopened %0d to %0d clk_fab edges after a release",
             kind_name(kind), resets, staged_at_close, reopen_fewest, reopen_most);
    use_direct(1'b1);
    staged_before = staged_at_reset + staged_at_core_reset;
    for (int variant = 0; variant < 12; variant++)
      module_reset_in_traffic((kind == 0) ? 1 : (kind == 1) ? 0 : 2, variant);
    use_direct(1'b0);
    if (pins && staged_at_reset + staged_at_core_reset == staged_before)
      fail("no module reset found a beat in the stage");
    $display("reset_%s: 12 resets on the FIFO's inputs, %s, a reset with a beat in the stage %0d times",
             kind_name(kind), order_name((kind == 0) ? 1 : (kind == 1) ? 0 : 2),
             staged_at_reset + staged_at_core_reset - staged_before);
    $display("reset_%s: %0d beats accepted, %0d pushed, %0d dropped before a first beat, %0d lost in resets, %0d delivered",
             kind_name(kind), accepted, pushed, dropped, flushed, delivered);
  endtask

  // PHASE SWEEP
  // Each trial sets the phase of clk_fab against clk_core and sends a packet of eight beats whose
  // sixth is tracked. A reset of the shortest length has its assertion, or its release, at one step
  // of a window around the tracked beat's register-file write: from one clk_fab cycle before its
  // acceptance, two before the write, to four clk_core cycles after the write. The FIFO must then
  // deliver exactly the beats accepted after it reopens.
  int       sweep_trials [2];         // assertion moved, release moved
  int       sweep_kept = 0;           // tracked beats delivered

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

  function automatic real edge_distance(real when, real rise, real period);
    real phase;
    phase = when - rise - period * $floor((when - rise) / period);
    return (phase > period / 2.0) ? phase - period : phase;
  endfunction

  // A reset edge on a clock edge would race the synchronizer in simulation, so it is moved 2 ps away.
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

  function automatic real sweep_step();
    return 0.97 * core_period / 4.0;
  endfunction

  function automatic int window_points();
    return int'($ceil((2.0 * fab_period + 4.0 * core_period) / sweep_step())) + 1;
  endfunction

  // reference: the tracked beat's write, seven clk_fab edges after the moved one
  task automatic sweep_trial(int kind, int moved, real offset, real step_time, int index, bit calibrate);
    real next_rise;
    real reference;
    real assertion;
    set_fab_phase(offset, next_rise);
    tracked_serial = serial + 5;
    tracked_write_time = 0.0;
    tracked_accept_time = 0.0;
    tracked_delivered = 1'b0;
    queue_packet(8);
    reference = next_rise + 7.0 * fab_period;
    if (calibrate) begin
      wait_drained();
      if (tracked_accept_time < reference - fab_period - 0.001 || tracked_accept_time > reference - fab_period + 0.001
          || (pins && (tracked_write_time < reference - 0.001 || tracked_write_time > reference + 0.001)))
        fail($sformatf("tracked beat accepted at %0.3f ns and written at %0.3f ns, expected %0.3f and %0.3f",
                       tracked_accept_time, tracked_write_time, reference - fab_period, reference));
      tracked_serial = -1;
      return;
    end
    assertion = reference + step_time - ((moved == 1) ? reset_length : 0.0);
    assertion = clear_of_edges(assertion, next_rise);
    if ($test$plusargs("sweep_verbose"))
      $display("trial: %s reset, clk_fab %0.3f ns after clk_core, %s at %0.3f ns from the write at %0.3f ns",
               kind_name(kind), offset, (moved == 0) ? "assertion" : "release",
               assertion - reference + ((moved == 1) ? reset_length : 0.0), reference);
    wait_until(assertion);
    if (index % 2 == 1) begin
      fork
        reset_of_kind(kind, reset_length);
        offer_while_closed(1'b0);
      join
      queue_packet(4, 1'b0);
    end else begin
      reset_of_kind(kind, reset_length);
      queue_packet(5);
    end
    wait_drained();
    if (tracked_delivered)
      sweep_kept++;
    tracked_serial = -1;
    sweep_trials[moved]++;
  endtask

  // The same on the FIFO's own inputs, whose resets act at clock edges: the ports close at each
  // clk_fab edge from two before the tracked beat's acceptance to four after its write, with the
  // shortest resets of one cycle.
  task automatic module_sweep_trial(int order, real offset, int close_edge, int index);
    real next_rise;
    set_fab_phase(offset, next_rise);
    tracked_serial = serial + 5;
    tracked_delivered = 1'b0;
    queue_packet(8);
    wait_until(next_rise + real'(6 + close_edge) * fab_period - fab_period / 2.0);
    if (index % 2 == 1)
      fork
        module_reset(order, 1, 1);
        offer_while_closed(1'b0);
      join
    else
      module_reset(order, 1, 1);
    queue_packet((index % 2 == 1) ? 4 : 5, index % 2 == 0);
    wait_drained();
    if (tracked_delivered)
      sweep_kept++;
    tracked_serial = -1;
  endtask

  task automatic sweep_phases(real offsets [$]);
    string phases;
    phases = "";
    foreach (offsets[p])
      phases = {phases, $sformatf(" %0.3f", offsets[p])};
    $display("sweep: phase offsets of clk_fab after clk_core%s ns", phases);
  endtask

  task automatic test_sweep();
    real offsets [$];
    int closed_before;
    int staged_before;
    for (int p = 0; p < 4; p++)
      offsets.push_back(((seed == 1) ? 0.037 : 0.037 + fab_period / 8.0) + real'(p) * fab_period / 4.0);
    sweep_phases(offsets);

    // raw resets through the reset control
    for (int kind = 0; kind < 3; kind++) begin
      closed_before = staged_at_close;
      sweep_trials = '{0, 0};
      sweep_kept = 0;
      foreach (offsets[p]) begin
        sweep_trial(kind, 0, offsets[p], 0.0, 0, 1'b1);
        for (int k = 0; k < window_points(); k++)
          for (int moved = 0; moved < 2; moved++)
            sweep_trial(kind, moved, offsets[p], -2.0 * fab_period + real'(k) * sweep_step(), k + moved, 1'b0);
      end
      $display("sweep %s: %0d trials, %0.3f ns steps from %0.3f to %0.3f ns about the write, %0d with the assertion moved and %0d with the release",
               kind_name(kind), sweep_trials[0] + sweep_trials[1], sweep_step(), -2.0 * fab_period,
               -2.0 * fab_period + real'(window_points() - 1) * sweep_step(), sweep_trials[0], sweep_trials[1]);
      $display("sweep %s: tracked beat delivered in %0d trials and lost in %0d, ports closed with a beat in the stage %0d times",
               kind_name(kind), sweep_kept, sweep_trials[0] + sweep_trials[1] - sweep_kept, staged_at_close - closed_before);
    end
    $display("sweep: ports reopened %0d to %0d clk_fab edges after a release", reopen_fewest, reopen_most);

    // resets on the FIFO's inputs
    use_direct(1'b1);
    for (int order = 0; order < 3; order++) begin
      int trials;
      trials = 0;
      sweep_kept = 0;
      staged_before = staged_at_reset + staged_at_core_reset;
      foreach (offsets[p])
        for (int close_edge = -2; close_edge <= 5; close_edge++) begin
          module_sweep_trial(order, offsets[p], close_edge, trials);
          trials++;
        end
      $display("sweep %s: %0d trials on the FIFO's inputs, tracked beat delivered in %0d and lost in %0d, a reset with a beat in the stage %0d times",
               order_name(order), trials, sweep_kept, trials - sweep_kept,
               staged_at_reset + staged_at_core_reset - staged_before);
    end
    use_direct(1'b0);
  endtask

  // TEST: RANDOM
  // Packets of random length with random gaps, core-side stalls and holds, and resets of every
  // kind, length and order, some of them on the FIFO's own inputs.
  task automatic test_random();
    for (int round = 0; round < 40; round++) begin
      int action;
      gap_percent = random_below(60);
      drain_percent = 20 + random_below(81);
      for (int packet = 0; packet < 6; packet++)
        queue_packet(1 + random_below(40), random_below(8) != 0);
      action = random_below(10);
      if (round % 8 == 0) begin
        // a long hold that fills the FIFO
        queue_packet(DEPTH + 20);
        action = 5;
      end
      wait_fab(20 + random_below(120));
      if (action < 3)
        reset_of_kind(random_below(3), reset_length * (1.0 + real'(random_below(3))),
                      0.1 * real'(random_below(81) - 40));
      else if (action < 5) begin
        use_direct(1'b1);
        module_reset(random_below(3), 1 + random_below(4), 1 + random_below(4));
        use_direct(1'b0);
      end else if (action < 7) begin
        hold_core = 1'b1;
        wait_fab((round % 8 == 0) ? 400 : random_below(2) * 150 + random_below(200));
        hold_core = 1'b0;
      end
      if (chance(50)) begin
        drain_percent = 100;
        gap_percent = 0;
        wait_drained(20000);
      end
    end
    drain_percent = 100;
    gap_percent = 0;
    queue_packet(3);
    wait_drained(20000);
    $display("random: %0d beats accepted, %0d pushed, %0d dropped before a first beat, %0d lost in %0d resets, %0d delivered",
             accepted, pushed, dropped, flushed, resets, delivered);
  endtask

  // TEST: HALVES
  // A register file may be built of two 64-row halves on address bit 6, so the traffic reaches
  // both boundaries. The first steps read 63 then 64 and 127 then 0 back to back, and then each
  // across a long gap in which the core side is held and both halves are written. Streams at
  // several fills make writes of each half meet reads of each half in one clk_fab cycle, at a
  // fill of 66 also of the same row of the other half. Last, each reset alone and each order of
  // the FIFO's own resets act with the pointers in each half, and a packet is offered at the
  // first edge after the ports reopen.
  task automatic send_held(int beats);
    hold_core = 1'b1;
    queue_packet(beats);
    while (send_queue.size() > 0 || in_valid)
      @(posedge clk_fab);
    wait_fab(4);
  endtask

  task automatic read_back_to_back(int beats);
    send_held(beats);
    hold_core = 1'b0;
    wait_drained();
  endtask

  task automatic hold_after_read(int beats);
    hold_core = 1'b1;
    wait_core(LONG_IDLE / 2);
    send_held(beats);
    wait_core(LONG_IDLE);
    hold_core = 1'b0;
    wait_drained();
  endtask

  task automatic stream_paced(int fill, int beats);
    send_held(fill);
    pops_allowed = 0;
    pacing = 1'b1;
    hold_core = 1'b0;
    queue_packet(beats);
    while (send_queue.size() > 0 || in_valid)
      @(posedge clk_fab);
    pacing = 1'b0;
    pops_allowed = -1;
    wait_drained();
  endtask

  // kind 0 resets the core alone, 1 the fabric alone, 2 and 3 the FIFO's inputs with the fabric side
  // or the core side first
  task automatic reset_in_half(int kind, int position);
    send_held(20);
    pops_allowed = 0;
    pacing = 1'b1;
    hold_core = 1'b0;
    queue_packet(position + 100);
    while (pushed_since_reset < position)
      @(posedge clk_fab);
    if (kind >= 2)
      use_direct(1'b1);
    fork
      if (kind < 2)
        reset_of_kind(kind, reset_length);
      else
        module_reset(kind - 2, 1, 1);
      offer_while_closed(1'b0);
    join
    if (kind >= 2)
      use_direct(1'b0);
    pacing = 1'b0;
    pops_allowed = -1;
    queue_packet(5, 1'b0);
    queue_packet(4);
    wait_drained();
  endtask

  task automatic test_halves();
    int fills [3];
    int positions [4];
    fills = '{8, 67, 100};
    positions = '{40, 70, 100, 140};

    // across each boundary, back to back: rows 0 to 99, then 100 to 127 and 0 to 31
    read_back_to_back(100);
    read_back_to_back(60);

    // across each boundary with a long gap: rows 32 to 63, then 64 to 127 and 0 to 5 while the core
    // side is held; rows 6 to 127, then 0 to 69 while held
    queue_packet(32);
    wait_drained();
    hold_after_read(70);
    queue_packet(122);
    wait_drained();
    hold_after_read(70);
    $display("halves: words of rows 63 and 64 taken %0d times in consecutive cycles and %0d times a long gap apart, of rows 127 and 0 %0d and %0d times",
             boundary_words[0][0], boundary_words[0][1], boundary_words[1][0], boundary_words[1][1]);

    // writes and reads in one clk_fab cycle
    foreach (fills[k])
      stream_paced(fills[k], 300);

    // resets with the pointers in each half
    reset_of_kind(2, reset_length);
    for (int kind = 0; kind < 4; kind++)
      foreach (positions[k])
        reset_in_half(kind, positions[k]);
    $display("halves: %0d resets, each alone or on the FIFO's inputs at push counts 40, 70, 100 and 140, a packet offered at the first edge after each",
             resets);

    for (int pair = 0; pair < 2; pair++)
      for (int spacing = 0; spacing < 2; spacing++)
        if (boundary_words[pair][spacing] == 0)
          fail($sformatf("no words of rows %s taken %s", (pair == 0) ? "63 and 64" : "127 and 0",
                         (spacing == 0) ? "in consecutive cycles" : "a long gap apart"));
    if (pins) begin
      $display("halves: register-file reads of 63 then 64 at consecutive edges %0d times and a long gap apart %0d times, of 127 then 0 %0d and %0d times",
               back_to_back[0], across_gap[0], back_to_back[1], across_gap[1]);
      $display("halves: long gaps with read data held after a read of the low half %0d, of the high half %0d, with both halves written %0d and %0d",
               held_gaps[0], held_gaps[1], held_written[0], held_written[1]);
      $display("halves: clk_fab cycles with a write and a read of low and low %0d, low and high %0d, high and low %0d, high and high %0d, of the same row of the other half %0d",
               write_read_cycles[0][0], write_read_cycles[0][1], write_read_cycles[1][0], write_read_cycles[1][1],
               same_offset_cycles);
      for (int pair = 0; pair < 2; pair++) begin
        if (back_to_back[pair] == 0 || across_gap[pair] == 0)
          fail($sformatf("register-file reads of rows %s not seen both back to back and a long gap apart",
                         (pair == 0) ? "63 and 64" : "127 and 0"));
        if (held_written[pair] == 0)
          fail($sformatf("no long gap after a read of the %s half with both halves written in it",
                         (pair == 0) ? "low" : "high"));
        for (int read_half = 0; read_half < 2; read_half++)
          if (write_read_cycles[pair][read_half] == 0)
            fail($sformatf("no clk_fab cycle with a write of the %s half and a read of the %s half",
                           (pair == 0) ? "low" : "high", (read_half == 0) ? "low" : "high"));
      end
      if (same_offset_cycles == 0)
        fail("no clk_fab cycle with a write and a read of the same row of different halves");
    end
  endtask

  // MAIN
  initial begin
    seed = seed_setting();
    core_period = core_period_setting();
    void'($value$plusargs("test=%s", test_name));
    reset_length = 4.0 * ((core_period > fab_period) ? core_period : fab_period);
    random_state = random_state ^ (64'(seed) * 64'h2545_f491_4f6c_dd1d);
    void'(random_word());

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
    wait_open();
    wait_fab(4);
    judging = 1'b1;
    pins = $test$plusargs("pins");
    split = $test$plusargs("split");
    if (pins && (lanes != LANES || data_lanes != LANES || gates != STAGE_GATES || (split && halves != 2 * LANES))) begin
      fail($sformatf("%0d register files have the row checker, %0d the read data checker, %0d halves the half checker and %0d stage clock gates the gate checker, expected %0d, %0d, %0d and %0d",
                     lanes, data_lanes, halves, gates, LANES, LANES, split ? 2 * LANES : 0, STAGE_GATES));
      finish_test();
    end

    $display("test %s, seed %0d, clk_core %0.3f ns, clk_fab %0.3f ns", test_name, seed, core_period, fab_period);
    case (test_name)
      "full": test_full();
      "rate": test_rate();
      "reset_core": test_reset(0);
      "reset_fab": test_reset(1);
      "reset_both": test_reset(2);
      "sweep": test_sweep();
      "random": test_random();
      "halves": test_halves();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    wait_drained();
    $display("%0d beats delivered, %0d resets, %0.1f ns", delivered, resets, $realtime);
    finish_test();
  end

endmodule
