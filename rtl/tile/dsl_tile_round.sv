// Rounds a 36-bit sum with 29 fraction bits to Q4.19, half to even, saturated symmetrically.
module dsl_tile_round (
  input  logic signed [35:0] value,
  output logic signed [23:0] rounded
);

  logic signed [25:0] truncated;
  logic               round_up;
  logic signed [25:0] nearest;

  assign truncated = value[35:10];
  assign round_up = value[9] && (value[8:0] != 9'd0 || value[10]);
  assign nearest = truncated + 26'(round_up);

  always_comb begin
    if (nearest > 26'sd8388607)
      rounded = 24'sd8388607;
    else if (nearest < -26'sd8388607)
      rounded = -24'sd8388607;
    else
      rounded = nearest[23:0];
  end

endmodule
