// Beat-by-beat sum of the eight tile result streams.
module dsl_sum (
  input  logic         clk,
  input  logic         rst,
  input  logic [7:0]   res_valid,
  input  logic [767:0] res_data,
  output logic         sum_valid,
  output logic [107:0] sum_data
);

  localparam int TILES = 8;
  localparam int LANES = 4;
  localparam int RESULT_BITS = 24;
  localparam int PAIR_BITS = 26;
  localparam int SUM_BITS = 27;

  // CAPTURE
  // The result streams are captured before any logic, because the wires from the tiles use most of the cycle.
  logic                          capture_valid;
  logic signed [RESULT_BITS-1:0] capture_part [TILES][LANES];

  always_ff @(posedge clk) begin
    if (rst) begin
      capture_valid <= 1'b0;
    end else begin
      capture_valid <= &res_valid;
    end
  end

  for (genvar tile = 0; tile < TILES; tile++) begin : g_capture_tile
    for (genvar lane = 0; lane < LANES; lane++) begin : g_capture_lane
      always_ff @(posedge clk) begin
        if (rst) begin
          capture_part[tile][lane] <= '0;
        end else if (res_valid[tile]) begin
          capture_part[tile][lane] <= res_data[(LANES * tile + lane) * RESULT_BITS +: RESULT_BITS];
        end
      end
    end
  end

  // HALF SUMS
  // Each lane is reduced from eight parts to two in this stage.
  logic                        half_valid;
  logic signed [PAIR_BITS-1:0] half_sum [2][LANES];

  always_ff @(posedge clk) begin
    if (rst) begin
      half_valid <= 1'b0;
    end else begin
      half_valid <= capture_valid;
    end
  end

  for (genvar half = 0; half < 2; half++) begin : g_half
    for (genvar lane = 0; lane < LANES; lane++) begin : g_half_lane
      logic signed [PAIR_BITS-1:0] four_parts;

      assign four_parts = PAIR_BITS'(capture_part[4 * half][lane])
                        + PAIR_BITS'(capture_part[4 * half + 1][lane])
                        + PAIR_BITS'(capture_part[4 * half + 2][lane])
                        + PAIR_BITS'(capture_part[4 * half + 3][lane]);

      always_ff @(posedge clk) begin
        if (rst) begin
          half_sum[half][lane] <= '0;
        end else if (capture_valid) begin
          half_sum[half][lane] <= four_parts;
        end
      end
    end
  end

  // FINAL SUM
  always_ff @(posedge clk) begin
    if (rst) begin
      sum_valid <= 1'b0;
    end else begin
      sum_valid <= half_valid;
    end
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : g_final_lane
    always_ff @(posedge clk) begin
      if (rst) begin
        sum_data[lane * SUM_BITS +: SUM_BITS] <= '0;
      end else if (half_valid) begin
        sum_data[lane * SUM_BITS +: SUM_BITS] <= SUM_BITS'(half_sum[0][lane]) + SUM_BITS'(half_sum[1][lane]);
      end
    end
  end

endmodule
