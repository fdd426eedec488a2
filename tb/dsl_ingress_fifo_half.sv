// Half checker of the ingress FIFO testbench, bound to every 64-row register file macro of the split wrapper.

// The checker takes the wrapper's ports by an upward reference and the half's own pins as bound. A
// half serves one value of address bit 6, learnt from the first access that reaches both its gated
// clock and its macro enable, and until then the two must agree at every edge. From then on, at
// every edge of the wrapper's clocks, the half's macro enable and a rising edge of its gated clock
// must be present exactly when the wrapper's access goes to that half, and the gated edge must
// carry the wrapper's row within the half, data and mask. Both are judged on the falling edge
// after, once any gated edge of that time step has come through the clock gate.
module dsl_ingress_fifo_half (
  input  logic        wclk,
  input  logic        wen_in,
  input  logic [5:0]  waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in,
  input  logic        rclk,
  input  logic        ren_in,
  input  logic [5:0]  raddr_in,
  input  logic        write_clk,
  input  logic        write_enable,
  input  logic [6:0]  write_address,
  input  logic [63:0] write_data,
  input  logic [63:0] write_mask,
  input  logic        read_clk,
  input  logic        read_enable,
  input  logic [6:0]  read_address
);

  import dsl_ingress_fifo_bench_pkg::*;

  string        place;
  int           half = -1;

  initial begin
    place = $sformatf("%m");
    half_bits[place] = -1;
    halves++;
  end

  function automatic void fail(string message);
    half_errors++;
    if (half_errors <= 30)
      $display("ERROR at %0.3f ns: %s: %s", $realtime, place, message);
  endfunction

  function automatic void learn(logic bit6);
    if (half < 0 && !$isunknown(bit6)) begin
      half = int'(bit6);
      half_bits[place] = half;
    end
  endfunction

  // WRITE PORT
  realtime      write_rise = -1.0;
  realtime      gated_write_rise = -2.0;
  logic         wrapper_write_enable;
  logic [6:0]   wrapper_write_address;
  logic [63:0]  wrapper_write_data;
  logic [63:0]  wrapper_write_mask;
  logic         macro_write_enable;
  logic [5:0]   gated_write_address;
  logic [63:0]  gated_write_data;
  logic [63:0]  gated_write_mask;

  always @(posedge write_clk) begin
    write_rise = $realtime;
    wrapper_write_enable = write_enable;
    wrapper_write_address = write_address;
    wrapper_write_data = write_data;
    wrapper_write_mask = write_mask;
    macro_write_enable = wen_in;
  end

  always @(posedge wclk) begin
    gated_write_rise = $realtime;
    gated_write_address = waddr_in;
    gated_write_data = wdata_in;
    gated_write_mask = wmask_in;
  end

  always @(negedge write_clk)
    if (judging && write_rise >= 0.0) begin
      bit clocked;
      bit wanted;
      clocked = gated_write_rise == write_rise;
      if (clocked && macro_write_enable === 1'b1 && wrapper_write_enable === 1'b1)
        learn(wrapper_write_address[6]);
      wanted = half >= 0 && wrapper_write_enable === 1'b1 && int'(wrapper_write_address[6]) == half;
      if (half < 0) begin
        if (clocked !== (macro_write_enable === 1'b1))
          fail($sformatf("write clock gate %s with macro write enable %b at a write edge %s", clocked ? "open" : "closed",
                         macro_write_enable, (wrapper_write_enable === 1'b1)
                         ? $sformatf("that writes row %0d", wrapper_write_address) : "with no write"));
      end else begin
        if (clocked !== wanted)
          fail($sformatf("write clock gate %s at a write edge %s", clocked ? "open" : "closed",
                         wanted ? $sformatf("that writes row %0d", wrapper_write_address) : "with no write to the half"));
        if (macro_write_enable !== wanted)
          fail($sformatf("macro write enable %b at a write edge %s", macro_write_enable,
                         wanted ? $sformatf("that writes row %0d", wrapper_write_address) : "with no write to the half"));
      end
      if (clocked && wanted && (gated_write_address !== wrapper_write_address[5:0]
                                || gated_write_data !== wrapper_write_data || gated_write_mask !== wrapper_write_mask))
        fail($sformatf("the write of row %0d reached the half at row %0d with data %h and mask %h",
                       wrapper_write_address, gated_write_address, gated_write_data, gated_write_mask));
    end

  // READ PORT
  realtime      read_rise = -1.0;
  realtime      gated_read_rise = -2.0;
  logic         wrapper_read_enable;
  logic [6:0]   wrapper_read_address;
  logic         macro_read_enable;
  logic [5:0]   gated_read_address;

  always @(posedge read_clk) begin
    read_rise = $realtime;
    wrapper_read_enable = read_enable;
    wrapper_read_address = read_address;
    macro_read_enable = ren_in;
  end

  always @(posedge rclk) begin
    gated_read_rise = $realtime;
    gated_read_address = raddr_in;
  end

  always @(negedge read_clk)
    if (judging && read_rise >= 0.0) begin
      bit clocked;
      bit wanted;
      clocked = gated_read_rise == read_rise;
      if (clocked && macro_read_enable === 1'b1 && wrapper_read_enable === 1'b1)
        learn(wrapper_read_address[6]);
      wanted = half >= 0 && wrapper_read_enable === 1'b1 && int'(wrapper_read_address[6]) == half;
      if (half < 0) begin
        if (clocked !== (macro_read_enable === 1'b1))
          fail($sformatf("read clock gate %s with macro read enable %b at a read edge %s", clocked ? "open" : "closed",
                         macro_read_enable, (wrapper_read_enable === 1'b1)
                         ? $sformatf("that reads row %0d", wrapper_read_address) : "with no read"));
      end else begin
        if (clocked !== wanted)
          fail($sformatf("read clock gate %s at a read edge %s", clocked ? "open" : "closed",
                         wanted ? $sformatf("that reads row %0d", wrapper_read_address) : "with no read of the half"));
        if (macro_read_enable !== wanted)
          fail($sformatf("macro read enable %b at a read edge %s", macro_read_enable,
                         wanted ? $sformatf("that reads row %0d", wrapper_read_address) : "with no read of the half"));
      end
      if (clocked && wanted && gated_read_address !== wrapper_read_address[5:0])
        fail($sformatf("the read of row %0d reached the half at row %0d", wrapper_read_address, gated_read_address));
    end

endmodule
