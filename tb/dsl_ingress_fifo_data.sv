// Read data checker of the ingress FIFO testbench, bound to every register file wrapper by its ports.

// A model of the 128 rows, written from the write port as the macro writes, gives the word that each
// enabled read must show. The read data must equal it at every edge of either clock from the first
// read on, and may change only in the time step of an enabled read edge, so that it holds over any gap
// in which no read is enabled. The model and the expected word take their new values with
// nonblocking assignments, as the macro does, so that a read and a write at one instant agree.
module dsl_ingress_fifo_data (
  input  logic        write_clk,
  input  logic        write_enable,
  input  logic [6:0]  write_address,
  input  logic [63:0] write_data,
  input  logic [63:0] write_mask,
  input  logic        read_clk,
  input  logic        read_enable,
  input  logic [6:0]  read_address,
  input  logic [63:0] read_data
);

  import dsl_ingress_fifo_bench_pkg::*;

  logic [63:0]  rows [0:127];
  logic [63:0]  expected_data;
  bit           read_seen = 1'b0;
  realtime      read_time = 0.0;      // last enabled read edge
  bit           counting = 1'b0;      // one lane publishes the counts
  string        place;

  string        wrapper;

  initial begin
    place = $sformatf("%m");
    wrapper = place;
    for (int k = wrapper.len() - 1; k > 0; k--)
      if (wrapper[k] == ".") begin
        wrapper = wrapper.substr(0, k - 1);
        break;
      end
    wrappers.push_back(wrapper);
    wrapper_halves[wrapper] = 0;
    counting = data_lanes == 0;
    data_lanes++;
  end

  function automatic void fail(string message);
    data_errors++;
    if (data_errors <= 30)
      $display("ERROR at %0.3f ns: %s: %s", $realtime, place, message);
  endfunction

  // A word read wrong fails at every edge after it, so only the first messages are formatted.
  function automatic void compare(string when);
    if (judging && read_seen && read_data !== expected_data) begin
      if (data_errors < 30)
        fail($sformatf("read data %h %s, expected %h from the read at %0.3f ns", read_data, when, expected_data,
                       read_time));
      else
        data_errors++;
    end
  endfunction

  // WRITE PORT
  int           write_half = -1;      // half written at the last write clock edge, -1 for none
  logic [6:0]   write_row;

  always @(posedge write_clk) begin
    compare("at a write clock edge");
    write_half = -1;
    if (write_enable === 1'b1) begin
      rows[write_address] <= (rows[write_address] & ~write_mask) | (write_data & write_mask);
      write_half = int'(write_address[6]);
      write_row = write_address;
    end
  end

  // READ PORT
  int           last_row = -1;
  int           idle_edges = 0;       // read clock edges since the last enabled read
  int           gap_writes [2];       // writes of each half since the last enabled read

  always @(posedge write_clk)
    if (write_enable === 1'b1 && !$isunknown(write_address)) begin
      gap_writes[write_address[6]]++;
      if (judging)
        wrapper_halves[wrapper] |= 1 << write_address[6];
    end

  always @(posedge read_clk) begin
    compare("at a read clock edge");
    if (read_enable === 1'b1 && !$isunknown(read_address)) begin
      if (judging)
        wrapper_halves[wrapper] |= 1 << read_address[6];
      if (counting && judging && last_row >= 0) begin
        for (int pair = 0; pair < 2; pair++)
          if (last_row == 63 + 64 * pair && int'(read_address) == (64 + 64 * pair) % 128) begin
            if (idle_edges == 0)
              back_to_back[pair]++;
            else if (idle_edges >= LONG_IDLE)
              across_gap[pair]++;
          end
        if (idle_edges >= LONG_IDLE) begin
          held_gaps[last_row / 64]++;
          if (gap_writes[0] > 0 && gap_writes[1] > 0)
            held_written[last_row / 64]++;
        end
      end
      if (counting && judging && write_half >= 0) begin
        write_read_cycles[write_half][read_address[6]]++;
        if (write_half != int'(read_address[6]) && write_row[5:0] == read_address[5:0])
          same_offset_cycles++;
      end
      expected_data <= rows[read_address];
      read_seen <= 1'b1;
      read_time = $realtime;
      last_row = int'(read_address);
      idle_edges = 0;
      gap_writes = '{0, 0};
    end else
      idle_edges++;
  end

  // BETWEEN EDGES
  always @(read_data)
    if (judging && read_seen && $realtime != read_time)
      fail($sformatf("read data changed to %h at no enabled read, last read of row %0d at %0.3f ns", read_data,
                     last_row, read_time));

endmodule
