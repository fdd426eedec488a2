// One complex multiply-accumulate lane with its ring of accumulators.
module dsl_tile_lane #(
  parameter int MULTIPLIERS = dsl_pkg::MULTIPLIERS
) (
  input  logic        clk_product,
  input  logic        clk_chain,
  input  logic        backward,
  input  logic        product_first,
  input  logic [33:0] h_operand,        // {imag, real}, 17 bits each
  input  logic [31:0] u_operand,        // {imag, real}, 16 bits each
  output logic [71:0] sum               // {imag, real}, 36 bits each
);

  localparam int CHAIN_LENGTH = 12 / MULTIPLIERS;

  logic [35:0]        real_sum;
  logic [35:3]        real_carry;
  logic [35:0]        imag_sum;
  logic [35:3]        imag_carry;
  logic [35:0]        real_sum_q;
  logic [35:3]        real_carry_q;
  logic [35:0]        imag_sum_q;
  logic [35:3]        imag_carry_q;
  logic signed [35:0] chain_real [CHAIN_LENGTH];
  logic signed [35:0] chain_imag [CHAIN_LENGTH];
  logic signed [35:0] base_real;
  logic signed [35:0] base_imag;
  logic signed [35:0] next_real;
  logic signed [35:0] next_imag;

  // PRODUCTS
  // The products stay in carry-save form, so the only carry chain of the multiply is the one
  // of the accumulate stage. The backward order takes conj(U) by moving the subtraction of the
  // u_imag product from the real part to the imaginary part, never by negating a 16-bit value.
  dsl_tile_product u_real_part (
    .first_u  (u_operand[15:0]),
    .first_h  (h_operand[16:0]),
    .second_u (u_operand[31:16]),
    .second_h (h_operand[33:17]),
    .subtract (!backward),
    .sum      (real_sum),
    .carry    (real_carry)
  );

  dsl_tile_product u_imag_part (
    .first_u  (u_operand[15:0]),
    .first_h  (h_operand[33:17]),
    .second_u (u_operand[31:16]),
    .second_h (h_operand[16:0]),
    .subtract (backward),
    .sum      (imag_sum),
    .carry    (imag_carry)
  );

  always_ff @(posedge clk_product) begin
    real_sum_q <= real_sum;
    real_carry_q <= real_carry;
    imag_sum_q <= imag_sum;
    imag_carry_q <= imag_carry;
  end

  // ACCUMULATORS
  // The ring turns once per product, so the entry at its head is the one that the current
  // product belongs to. The first color starts a new sum.
  assign base_real = product_first ? 36'sd0 : chain_real[0];
  assign base_imag = product_first ? 36'sd0 : chain_imag[0];
  assign next_real = base_real + real_sum_q + {real_carry_q, 3'b000};
  assign next_imag = base_imag + imag_sum_q + {imag_carry_q, 3'b000};

  always_ff @(posedge clk_chain) begin
    for (int j = 0; j < CHAIN_LENGTH - 1; j++) begin
      chain_real[j] <= chain_real[j + 1];
      chain_imag[j] <= chain_imag[j + 1];
    end
    chain_real[CHAIN_LENGTH - 1] <= next_real;
    chain_imag[CHAIN_LENGTH - 1] <= next_imag;
  end

  assign sum = {chain_imag[CHAIN_LENGTH - 1], chain_real[CHAIN_LENGTH - 1]};

endmodule
