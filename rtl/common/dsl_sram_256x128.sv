// Wrapper of one 256 x 128 single-port SRAM macro
module dsl_sram_256x128 (
  input  logic         clk,
  input  logic         chip_enable,
  input  logic         write_enable,
  input  logic [7:0]   address,
  input  logic [127:0] write_data,
  output logic [127:0] read_data
);

  logic gated_clk;

  // CLOCK GATE
  // The macro draws its clock power on every edge, selected or not, so its clock runs only in
  // the cycles that access it. A cycle without chip_enable leaves the macro as it was. The gate
  // drives the clock pin itself and is the strong kind, since layout clocks the memory ahead of
  // the registers through it.
  ICGx4_ASAP7_75t_R u_clock_gate (
    .CLK  (clk),
    .ENA  (chip_enable),
    .SE   (1'b0),
    .GCLK (gated_clk)
  );

  // MACRO
  fakeram_256x128 u_macro (
    .clk     (gated_clk),
    .ce_in   (chip_enable),
    .we_in   (write_enable),
    .addr_in (address),
    .wd_in   (write_data),
    .rd_out  (read_data)
  );

endmodule
