// Multiplies a complex Q4.19 value by the quarter turn i^code.
module dsl_tile_turn (
  input  logic [1:0]  code,
  input  logic [47:0] value,        // {imag, real}
  output logic [47:0] turned
);

  logic [23:0] first;
  logic [23:0] second;
  logic        negate_real;
  logic        negate_imag;

  // Both parts are saturated to +/-(2^23 - 1), so negation never overflows.
  assign first = code[0] ? value[47:24] : value[23:0];
  assign second = code[0] ? value[23:0] : value[47:24];
  assign negate_real = code == 2'd1 || code == 2'd2;
  assign negate_imag = code[1];

  assign turned[23:0] = negate_real ? 24'd0 - first : first;
  assign turned[47:24] = negate_imag ? 24'd0 - second : second;

endmodule
