// Rounding, result store, phase and spin reconstruction, and the result register.
module dsl_tile_reconstruct #(
  parameter int MULTIPLIERS = dsl_pkg::MULTIPLIERS
) (
  input  logic                          clk_pipe,
  input  logic [12/MULTIPLIERS-1:0]     clk_store,
  input  logic                          clk_result,
  input  logic [2:0]                    cfg_dir,
  input  logic [72*MULTIPLIERS-1:0]     sums,
  input  logic [1:0]                    site_phase,
  input  logic                          emit_start,
  input  logic [5:0]                    emit_row,
  input  logic                          emit_odd,
  output logic [95:0]                   res_data
);

  localparam int ROW_CYCLES = 6 / MULTIPLIERS;

  logic [47:0] rounded [MULTIPLIERS];
  logic [47:0] store [12];          // index 6f + 2c + a
  logic [1:0]  output_phase;
  logic        swap;
  logic [1:0]  lambda [2];
  logic [95:0] row_values;
  logic [47:0] first_value;
  logic [47:0] second_value;
  logic [1:0]  first_code;
  logic [1:0]  second_code;
  logic [47:0] first_turned;
  logic [47:0] second_turned;

  // ROUNDING
  // The quarter turn of the phase is applied after rounding. Round half to even and the
  // symmetric saturation are odd functions, so this equals turning the exact sum first.
  for (genvar m = 0; m < MULTIPLIERS; m++) begin : lane
    dsl_tile_round u_round_real (
      .value   (sums[72 * m +: 36]),
      .rounded (rounded[m][23:0])
    );

    dsl_tile_round u_round_imag (
      .value   (sums[72 * m + 36 +: 36]),
      .rounded (rounded[m][47:24])
    );
  end

  // RESULT STORE
  // Multiply index i of flavor f is summed by lane i mod k and completes in row cycle i / k
  // of row 4 + f, which selects its store group.
  for (genvar f = 0; f < 2; f++) begin : flavor
    for (genvar i = 0; i < 6; i++) begin : index
      logic [47:0] entry;

      always_ff @(posedge clk_store[f * ROW_CYCLES + i / MULTIPLIERS]) begin
        entry <= rounded[i % MULTIPLIERS];
      end

      assign store[6 * f + i] = entry;
    end
  end

  always_ff @(posedge clk_pipe) begin
    if (emit_start)
      output_phase <= site_phase;
  end

  // RECONSTRUCTION COEFFICIENTS
  always_comb begin
    case (cfg_dir[2:1])
      2'd0: begin
        swap = 1'b1;
        lambda[0] = 2'd3;
        lambda[1] = 2'd3;
      end
      2'd1: begin
        swap = 1'b1;
        lambda[0] = 2'd2;
        lambda[1] = 2'd0;
      end
      2'd2: begin
        swap = 1'b0;
        lambda[0] = 2'd3;
        lambda[1] = 2'd1;
      end
      default: begin
        swap = 1'b0;
        lambda[0] = 2'd2;
        lambda[1] = 2'd2;
      end
    endcase
    lambda[0] = lambda[0] + {cfg_dir[0], 1'b0};
    lambda[1] = lambda[1] + {cfg_dir[0], 1'b0};
  end

  // SERIALIZER
  // Row 2c + f leaves as spins 0 and 1, then spins 2 and 3 rebuilt from the same two values.
  always_comb begin
    row_values = '0;
    for (int r = 0; r < 6; r++) begin
      if (emit_row[r])
        row_values = row_values | {store[6 * (r % 2) + 2 * (r / 2) + 1], store[6 * (r % 2) + 2 * (r / 2)]};
    end
  end

  assign first_value = (emit_odd && swap) ? row_values[95:48] : row_values[47:0];
  assign second_value = (emit_odd && swap) ? row_values[47:0] : row_values[95:48];
  assign first_code = emit_odd ? output_phase + lambda[0] : output_phase;
  assign second_code = emit_odd ? output_phase + lambda[1] : output_phase;

  dsl_tile_turn u_turn_first (
    .code   (first_code),
    .value  (first_value),
    .turned (first_turned)
  );

  dsl_tile_turn u_turn_second (
    .code   (second_code),
    .value  (second_value),
    .turned (second_turned)
  );

  always_ff @(posedge clk_result) begin
    res_data <= {second_turned, first_turned};
  end

endmodule
