// Wrapper of one 128 x 64 two-clock register file macro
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

  logic gated_write_clk;
  logic gated_read_clk;

  // CLOCK GATES
  // Each port's clock runs only in the cycles that use the port, since the macro draws its clock
  // power on every edge.
  ICGx4_ASAP7_75t_R u_write_gate (
    .CLK  (write_clk),
    .ENA  (write_enable),
    .SE   (1'b0),
    .GCLK (gated_write_clk)
  );

  ICGx4_ASAP7_75t_R u_read_gate (
    .CLK  (read_clk),
    .ENA  (read_enable),
    .SE   (1'b0),
    .GCLK (gated_read_clk)
  );

  // MACRO
  fakeregfile_128x64 u_macro (
    .wclk      (gated_write_clk),
    .wen_in    (write_enable),
    .waddr_in  (write_address),
    .wdata_in  (write_data),
    .wmask_in  (write_mask),
    .rclk      (gated_read_clk),
    .ren_in    (read_enable),
    .raddr_in  (read_address),
    .rdata_out (read_data)
  );

endmodule
