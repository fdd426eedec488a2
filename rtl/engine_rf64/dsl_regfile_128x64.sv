// Wrapper of a 128 x 64 two-clock register file built of two 64 x 64 macros
module dsl_regfile_128x64 (
  input  logic        write_clk,
  input  logic        write_enable,
  input  logic [6:0]  write_address,
  input  logic [63:0] write_data,
  input  logic [63:0] write_mask,
  input  logic        read_clk,
  input  logic        read_enable,
  input  logic [6:0]  read_address,
  output logic [63:0] read_data
);

  logic        write_low;
  logic        write_high;
  logic        read_low;
  logic        read_high;
  logic        gated_write_clk_low;
  logic        gated_write_clk_high;
  logic        gated_read_clk_low;
  logic        gated_read_clk_high;
  logic [63:0] read_data_low;
  logic [63:0] read_data_high;
  logic        read_select_high;

  // HALF ENABLES
  // Address bit 6 chooses the half, words 0 to 63 in the low half and 64 to 127 in the high half.
  // Data, mask and the low six address bits go to both.
  assign write_low  = write_enable && !write_address[6];
  assign write_high = write_enable && write_address[6];
  assign read_low   = read_enable && !read_address[6];
  assign read_high  = read_enable && read_address[6];

  // CLOCK GATES
  // Each port of each half has its own gate, so a half's clocks run only in the cycles that use it,
  // since each macro draws its clock power on every edge.
  ICGx4_ASAP7_75t_R u_write_gate_low (
    .CLK  (write_clk),
    .ENA  (write_low),
    .SE   (1'b0),
    .GCLK (gated_write_clk_low)
  );

  ICGx4_ASAP7_75t_R u_write_gate_high (
    .CLK  (write_clk),
    .ENA  (write_high),
    .SE   (1'b0),
    .GCLK (gated_write_clk_high)
  );

  ICGx4_ASAP7_75t_R u_read_gate_low (
    .CLK  (read_clk),
    .ENA  (read_low),
    .SE   (1'b0),
    .GCLK (gated_read_clk_low)
  );

  ICGx4_ASAP7_75t_R u_read_gate_high (
    .CLK  (read_clk),
    .ENA  (read_high),
    .SE   (1'b0),
    .GCLK (gated_read_clk_high)
  );

  // MACROS
  fakeregfile_64x64 u_macro_low (
    .wclk      (gated_write_clk_low),
    .wen_in    (write_low),
    .waddr_in  (write_address[5:0]),
    .wdata_in  (write_data),
    .wmask_in  (write_mask),
    .rclk      (gated_read_clk_low),
    .ren_in    (read_low),
    .raddr_in  (read_address[5:0]),
    .rdata_out (read_data_low)
  );

  fakeregfile_64x64 u_macro_high (
    .wclk      (gated_write_clk_high),
    .wen_in    (write_high),
    .waddr_in  (write_address[5:0]),
    .wdata_in  (write_data),
    .wmask_in  (write_mask),
    .rclk      (gated_read_clk_high),
    .ren_in    (read_high),
    .raddr_in  (read_address[5:0]),
    .rdata_out (read_data_high)
  );

  // READ SELECT
  // Loaded with address bit 6 on an enabled read alone, at the edge on which the half is read, so
  // the read data holds between reads as the one macro's output did, and a half's output is never
  // chosen after the other half was read.
  always_ff @(posedge read_clk) begin
    if (read_enable) begin
      read_select_high <= read_address[6];
    end
  end

  assign read_data = read_select_high ? read_data_high : read_data_low;

endmodule
