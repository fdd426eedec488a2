// Two-flop synchronizer that turns a raw active-low reset into a reset request
module dsl_reset_sync (
  input  logic clk,
  input  logic rst_n,
  output logic request
);

  logic stage1;
  logic stage2;

  // The raw reset is the data of this chain, so these two flops take no reset of their own.
  always_ff @(posedge clk) begin
    stage1 <= rst_n;
    stage2 <= stage1;
  end

  assign request = !stage2;

endmodule
