// Row checker of the ingress FIFO testbench, bound to every register file wrapper.

// Each lane keeps a flag a row, set by a write and cleared by a read on the wrapper's pins. A read
// of a row without its flag is a read before the write, and a write of a row with its flag set
// overwrites an unread word. Either reset clears the flags, because rows written before it are
// stale after it. The counts are published with nonblocking assignments, so that the bench reads
// them as they stood before each edge.
module dsl_ingress_fifo_rows (
  input  logic        write_clk,
  input  logic        write_enable,
  input  logic [6:0]  write_address,
  input  logic [63:0] write_data,
  input  logic        read_clk,
  input  logic        read_enable,
  input  logic [6:0]  read_address,
  input  logic        macro_read_enable,   // at the macro's pin
  input  logic        gate_read_enable     // at the read clock gate's pin
);

  import dsl_ingress_fifo_bench_pkg::*;

  logic [127:0] written = '0;
  bit           counting = 1'b0;      // one lane publishes the counts

  initial begin
    counting = lanes == 0;
    lanes++;
  end

  string        place;

  initial
    place = $sformatf("%m");

  function automatic void fail(string message);
    row_errors++;
    if (row_errors <= 30)
      $display("ERROR at %0.3f ns: %s: %s", $realtime, place, message);
  endfunction

  always @(write_enable)
    if (counting)
      stage_busy = write_enable === 1'b1;

  always @(posedge write_clk) begin
    if (fab_reset) begin
      written = '0;
      if (counting)
        rows_written <= 0;
    end else if (judging && write_enable !== 1'b0) begin
      if ($isunknown(write_enable) || $isunknown(write_address))
        fail("unknown write enable or address");
      else begin
        if (written[write_address])
          fail($sformatf("row %0d written again before it was read", write_address));
        written[write_address] = 1'b1;
      end
      if (int'(write_data[31:0]) == tracked_serial)
        tracked_write_time = $realtime;
      if (counting)
        rows_written <= rows_written + 1;
    end
  end

  always @(posedge read_clk) begin
    if (core_reset) begin
      written = '0;
      if (counting)
        rows_read <= 0;
    end else if (judging && read_enable !== 1'b0) begin
      if ($isunknown(read_enable) || $isunknown(read_address))
        fail("unknown read enable or address");
      else begin
        if (!written[read_address])
          fail($sformatf("row %0d read before it was written", read_address));
        written[read_address] = 1'b0;
      end
      if (counting)
        rows_read <= rows_read + 1;
    end
  end

  // READ ENABLES
  // The macro draws clock and read power at every enabled edge, so its read enable and that of its
  // clock gate must be high at exactly the edges that move a word out, that is, that step the read
  // address on by one. The core reset clears the address, so the edge that it acts at is not judged.
  logic [6:0]   previous_address;
  logic         previous_macro_enable;
  logic         previous_gate_enable;
  bit           previous_cleared = 1'b1;

  always @(posedge read_clk) begin
    if (judging && !previous_cleared) begin
      bit moved;
      moved = read_address === previous_address + 7'd1;
      if (previous_macro_enable !== moved)
        fail($sformatf("macro read enable %b at an edge that %s", previous_macro_enable,
                       moved ? $sformatf("moved a word from row %0d", previous_address)
                             : $sformatf("moved no word, read address %0d", previous_address)));
      if (previous_gate_enable !== moved)
        fail($sformatf("read clock gate enable %b at an edge that %s", previous_gate_enable,
                       moved ? $sformatf("moved a word from row %0d", previous_address)
                             : $sformatf("moved no word, read address %0d", previous_address)));
    end
    previous_address = read_address;
    previous_macro_enable = macro_read_enable;
    previous_gate_enable = gate_read_enable;
    previous_cleared = core_reset;
  end

endmodule
