// Testbench that holds the register file wrapper of two 64-row halves equal to the one-macro wrapper at its ports.
module dsl_regfile_split_tb;
  timeunit 1ns;
  timeprecision 100fs;

  localparam int ROWS = 128;
  localparam int LONG_GAP = 100;      // read clock edges with no read that count as a long gap

  int       seed = 1;
  int       segments = 100;

  // RANDOM NUMBERS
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

  function automatic int random_range(int low, int high);
    return low + random_below(high - low + 1);
  endfunction

  // CLOCKS
  // Rising edges of the write clock fall on even picoseconds and those of the read clock on odd
  // ones, so that no read edge meets a write edge in the same time step, where the order of the
  // two macros' updates would be a race of the simulator and not a property of either wrapper. Periods
  // and shifts are even, and a stopped clock stays low for whole periods, to keep that parity.
  logic     write_clk = 1'b0;
  logic     read_clk = 1'b0;
  int       write_period = 1334;      // ps
  int       read_period = 834;
  int       write_shift = 0;          // added once to the next low phase
  int       read_shift = 0;
  bit       write_stopped = 1'b0;
  bit       read_stopped = 1'b0;
  int       shortest_ratio = 1000;    // read period over write period, in thousandths
  int       longest_ratio = 0;

  initial begin
    #(10.0);
    forever begin
      write_clk = 1'b1;
      #(0.001 * real'(write_period / 2)) write_clk = 1'b0;
      #(0.001 * real'(write_period - write_period / 2 + write_shift));
      write_shift = 0;
      while (write_stopped)
        #(0.001 * real'(write_period));
    end
  end

  initial begin
    #(10.001);
    forever begin
      read_clk = 1'b1;
      #(0.001 * real'(read_period / 2)) read_clk = 1'b0;
      #(0.001 * real'(read_period - read_period / 2 + read_shift));
      read_shift = 0;
      while (read_stopped)
        #(0.001 * real'(read_period));
    end
  end

  // DUTS
  logic         write_enable = 1'b0;
  logic [6:0]   write_address = '0;
  logic [63:0]  write_data = '0;
  logic [63:0]  write_mask = '1;
  logic         read_enable = 1'b0;
  logic [6:0]   read_address = '0;
  logic [63:0]  read_data_split;
  logic [63:0]  read_data_one;

  dsl_regfile_128x64 u_split (
    .write_clk     (write_clk),
    .write_enable  (write_enable),
    .write_address (write_address),
    .write_data    (write_data),
    .write_mask    (write_mask),
    .read_clk      (read_clk),
    .read_enable   (read_enable),
    .read_address  (read_address),
    .read_data     (read_data_split)
  );

  dsl_regfile_128x64_one u_one (
    .write_clk     (write_clk),
    .write_enable  (write_enable),
    .write_address (write_address),
    .write_data    (write_data),
    .write_mask    (write_mask),
    .read_clk      (read_clk),
    .read_enable   (read_enable),
    .read_address  (read_address),
    .read_data     (read_data_one)
  );

  // ERRORS
  int       errors = 0;

  function automatic void fail(string message);
    errors++;
    if (errors <= 30)
      $display("ERROR at %0.4f ns: %s", $realtime, message);
  endfunction

  // COMPARISON
  // From the first enabled read on, the two read data must be equal at every edge of either clock,
  // sampled before the edge acts, and at points between the edges.
  bit       read_seen = 1'b0;
  int       last_read_row = -1;
  realtime  last_read_time = 0.0;
  longint   compares = 0;
  longint   known_compares = 0;

  function automatic void compare(string where);
    if (!read_seen)
      return;
    compares++;
    if (!$isunknown(read_data_one))
      known_compares++;
    if (read_data_split !== read_data_one)
      fail($sformatf("read data differs %s: split %h, one macro %h, last read of row %0d at %0.4f ns", where,
                     read_data_split, read_data_one, last_read_row, last_read_time));
  endfunction

  // Between edges the samples fall on quarter picoseconds, which no edge of either clock reaches.
  initial begin
    #(0.00025);
    forever begin
      #(0.0975);
      compare("between clock edges");
    end
  end

  always @(negedge write_clk)
    compare("at a falling write clock edge");

  always @(negedge read_clk)
    compare("at a falling read clock edge");

  // TRAFFIC
  // Each segment gives each port an enable mode and an address mode.
  // enable modes: 0 idle, 1 every edge, 2 at random, 3 clock stopped
  // address modes: 0 random, 1 counting up, 2 the rows at the half boundaries, 3 the row of the
  // other port or the same row of the other half, 4 counting down, 5 the row last read
  int       write_enable_mode = 1;
  int       read_enable_mode = 0;
  int       write_address_mode = 1;
  int       read_address_mode = 1;
  int       write_percent = 50;
  int       read_percent = 50;
  int       mask_mode = 0;            // 0 all ones, 1 random, 2 random with none at times

  function automatic bit enable_of(int mode, int percent);
    return (mode == 1) || (mode == 2 && random_below(100) < percent);
  endfunction

  function automatic logic [6:0] boundary_row();
    int rows [4];
    rows = '{63, 64, 127, 0};
    return 7'(rows[random_below(4)]);
  endfunction

  function automatic logic [6:0] address_of(int mode, logic [6:0] previous, logic [6:0] other);
    case (mode)
      1: return previous + 7'd1;
      2: return boundary_row();
      3: return (random_below(2) == 0) ? other : other ^ 7'd64;
      4: return previous - 7'd1;
      5: return (last_read_row >= 0) ? 7'(last_read_row) : previous;
      default: return 7'(random_below(ROWS));
    endcase
  endfunction

  function automatic logic [63:0] mask_of(int mode);
    if (mode == 0)
      return '1;
    if (mode == 2 && random_below(8) == 0)
      return '0;
    return {random_word(), random_word()};
  endfunction

  // REACH
  bit       rows_written [ROWS];
  bit       rows_read [ROWS];
  int       enable_pairs [2][2];      // read edges by the enables of the write edge before and of the read
  int       same_row_write_first = 0; // an enabled read of the row that the write edge before wrote
  int       same_row_read_first = 0;  // an enabled write of the row that the read edge before read
  int       same_offset = 0;          // an enabled read of the same row of the other half
  int       held_gaps [2];            // long gaps after a read of each half, with the row and both halves written
  int       stopped_gaps = 0;         // gaps in which the read clock stopped

  // state at the last edge of each port
  bit       write_edge_enable = 1'b0;
  logic [6:0] write_edge_row;
  bit       read_edge_enable = 1'b0;
  logic [6:0] read_edge_row;
  int       idle_read_edges = 0;
  bit       gap_written [2];
  bit       gap_row_written = 1'b0;
  bit       gap_stopped = 1'b0;

  always @(posedge write_clk) begin
    compare("at a write clock edge");
    write_edge_enable = write_enable;
    write_edge_row = write_address;
    if (write_enable) begin
      rows_written[write_address] = 1'b1;
      gap_written[write_address[6]] = 1'b1;
      if (write_address == last_read_row)
        gap_row_written = 1'b1;
      if (read_edge_enable && read_edge_row == write_address)
        same_row_read_first++;
    end
    write_enable <= enable_of(write_enable_mode, write_percent);
    write_address <= address_of(write_address_mode, write_address, read_address);
    write_data <= {random_word(), random_word()};
    write_mask <= mask_of(mask_mode);
  end

  always @(posedge read_clk) begin
    compare("at a read clock edge");
    read_edge_enable = read_enable;
    read_edge_row = read_address;
    enable_pairs[write_edge_enable][read_enable]++;
    if (read_enable) begin
      rows_read[read_address] = 1'b1;
      if (write_edge_enable && write_edge_row == read_address)
        same_row_write_first++;
      if (write_edge_enable && write_edge_row == (read_address ^ 7'd64))
        same_offset++;
      if (last_read_row >= 0 && idle_read_edges >= LONG_GAP && gap_written[0] && gap_written[1] && gap_row_written)
        held_gaps[last_read_row / 64]++;
      if (last_read_row >= 0 && idle_read_edges >= LONG_GAP && gap_stopped)
        stopped_gaps++;
      read_seen <= 1'b1;
      last_read_row = int'(read_address);
      last_read_time = $realtime;
      idle_read_edges = 0;
      gap_written = '{1'b0, 1'b0};
      gap_row_written = 1'b0;
      gap_stopped = 1'b0;
    end else
      idle_read_edges++;
    read_enable <= enable_of(read_enable_mode, read_percent);
    read_address <= address_of(read_address_mode, read_address, write_address);
  end

  // SEGMENTS
  // Periods from 0.6 to 3.0 ns on either port, so that the ratio runs from 1:5 to 5:1, with some
  // segments at equal or nearly equal periods, where the phase between the clocks drifts slowly.
  task automatic choose_clocks();
    int choice;
    choice = random_below(6);
    write_period = 2 * random_range(300, 1500);
    if (choice == 0)
      read_period = write_period;
    else if (choice == 1)
      read_period = write_period + 2 * random_range(-3, 3);
    else if (choice == 2) begin
      write_period = 1334;
      read_period = 834;
    end else
      read_period = 2 * random_range(300, 1500);
    write_shift = 2 * random_below(write_period / 2);
    read_shift = 2 * random_below(read_period / 2);
    if (1000 * read_period / write_period < shortest_ratio)
      shortest_ratio = 1000 * read_period / write_period;
    if (1000 * read_period / write_period > longest_ratio)
      longest_ratio = 1000 * read_period / write_period;
  endtask

  task automatic choose_traffic();
    write_enable_mode = random_below(4);
    read_enable_mode = random_below(4);
    // a clock stops only while the other port keeps working
    if (write_enable_mode == 3 && read_enable_mode == 3)
      read_enable_mode = 1;
    write_address_mode = random_below(5);
    read_address_mode = random_below(5);
    write_percent = random_range(5, 95);
    read_percent = random_range(5, 95);
    mask_mode = random_below(3);
  endtask

  task automatic run_segment(int nanoseconds);
    write_stopped = write_enable_mode == 3;
    read_stopped = read_enable_mode == 3;
    gap_stopped |= read_stopped;
    #(real'(nanoseconds));
    write_stopped = 1'b0;
    read_stopped = 1'b0;
  endtask

  // MAIN
  initial begin
    int written;
    int read;
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("segments=%d", segments));
    random_state = random_state ^ (64'(seed) * 64'h2545_f491_4f6c_dd1d);
    void'(random_word());
    fork
      begin
        #(400000.0);
        fail("watchdog: the test did not finish");
        $display("BENCH FAIL (%0d errors)", errors);
        $finish;
      end
    join_none
    $display("test split equivalence, seed %0d, %0d segments", seed, segments);

    // every row written once at full speed with every bit, so that reads return known words
    write_enable_mode = 1;
    write_address_mode = 1;
    read_enable_mode = 0;
    mask_mode = 0;
    #(10.0 + 0.001 * real'(write_period) * real'(ROWS + 4));

    for (int segment = 0; segment < segments; segment++) begin
      choose_clocks();
      choose_traffic();
      run_segment(random_range(150, 600));
      // Every fourth segment ends in a long gap of the read port, in which the write port writes
      // both halves and the row last read, and the read clock stops in every second gap.
      if (segment % 4 == 3) begin
        read_enable_mode = 0;
        write_enable_mode = 2;
        write_address_mode = 0;
        #(0.001 * real'(read_period) * real'(LONG_GAP + 20) + 0.001 * real'(write_period) * 40.0);
        write_enable_mode = 1;
        write_address_mode = 5;
        #(0.001 * real'(write_period) * 3.0);
        if (segment % 8 == 7) begin
          read_stopped = 1'b1;
          gap_stopped = 1'b1;
          #(0.001 * real'(read_period) * 50.0);
          read_stopped = 1'b0;
        end
        write_address_mode = 3;
        #(0.001 * real'(write_period) * 10.0);
        read_enable_mode = 1;
        read_address_mode = random_below(5);
        #(0.001 * real'(read_period) * 8.0);
      end
    end

    written = 0;
    read = 0;
    foreach (rows_written[row]) begin
      written += rows_written[row];
      read += rows_read[row];
    end
    $display("split equivalence: %0d comparisons, %0d of known words, %0d rows written and %0d read, periods %0d to %0d thousandths of the write period",
             compares, known_compares, written, read, shortest_ratio, longest_ratio);
    $display("split equivalence: read edges by enables of the write edge before and the read: none %0d, read only %0d, write only %0d, both %0d",
             enable_pairs[0][0], enable_pairs[0][1], enable_pairs[1][0], enable_pairs[1][1]);
    $display("split equivalence: same row written then read %0d times, read then written %0d times, same row of the other half %0d times",
             same_row_write_first, same_row_read_first, same_offset);
    $display("split equivalence: long read gaps with the row read and both halves written, after a read of the low half %0d, of the high half %0d, with the read clock stopped %0d",
             held_gaps[0], held_gaps[1], stopped_gaps);
    if (written != ROWS || read != ROWS)
      fail($sformatf("%0d rows written and %0d read, expected every one of %0d", written, read, ROWS));
    if (enable_pairs[0][0] == 0 || enable_pairs[0][1] == 0 || enable_pairs[1][0] == 0 || enable_pairs[1][1] == 0)
      fail("not every pair of enables was reached");
    if (same_row_write_first == 0 || same_row_read_first == 0 || same_offset == 0)
      fail("reads and writes of one row, or of one row of each half, did not meet in a pair of edges");
    if (held_gaps[0] == 0 || held_gaps[1] == 0 || stopped_gaps == 0)
      fail("no long read gap after a read of each half with the row read and both halves written, or none with the read clock stopped");
    if (known_compares == 0)
      fail("no comparison of known words");
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL (%0d errors)", errors);
    $finish;
  end

endmodule
