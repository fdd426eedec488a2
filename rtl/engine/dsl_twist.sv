// Inverse twist, output shift, rounding and saturation of every summed beat.
module dsl_twist (
  input  logic         clk,
  input  logic         rst,
  input  logic         sum_valid,
  input  logic [107:0] sum_data,
  input  logic [15:0]  cfg_twist,
  input  logic [3:0]   cfg_shift,
  input  logic [3:0]   cfg_extent4,
  input  logic         run_accepted,
  input  logic         run_negate,
  input  logic         run_hop_only,
  output logic         twist_valid,
  output logic [63:0]  twist_data
);

  localparam int PARTS = 4;          // spin A real, spin A imaginary, spin B real, spin B imaginary
  localparam int SUM_BITS = 27;
  localparam int PARTIAL_BITS = 35;
  localparam int WIDE_BITS = 44;
  localparam int QUOTIENT_BITS = 24;
  localparam int OUT_BITS = 16;
  localparam logic signed [QUOTIENT_BITS:0] OUT_MAX = 32767;
  localparam logic signed [QUOTIENT_BITS:0] OUT_MIN = -32768;

  // BEAT POSITION
  // A site has 12 beats, a multiple of four, so the beat index modulo 4 is enough. Bit 0 selects spins 2 and 3
  // (g = -1), and bit 1 selects flavor 1 (t = -1).
  logic [1:0] beat;
  logic       negative_sign;

  always_ff @(posedge clk) begin
    if (rst) begin
      beat <= 2'd0;
    end else if (sum_valid) begin
      beat <= beat + 2'd1;
    end
  end

  assign negative_sign = beat[0] ^ beat[1];

  // RUN BOUNDARY
  // A run has 12 summed beats for each of its V / 2 sites, 96 at a volume of 16, doubled by every extent of 4.
  // The length follows the configuration one cycle late, which no run sees: a configuration is applied only
  // while no run is busy, and a run's first beat comes many cycles after its packet.
  logic [2:0] long_extents;
  logic       double_run;
  logic       quadruple_run;
  logic [8:0] run_beat;
  logic       last_beat;
  logic       run_end;

  assign long_extents = 3'(cfg_extent4[0]) + 3'(cfg_extent4[1]) + 3'(cfg_extent4[2]) + 3'(cfg_extent4[3]);

  always_ff @(posedge clk) begin
    double_run <= long_extents == 3'd1;
    quadruple_run <= long_extents >= 3'd2;
  end

  always_comb begin
    if (quadruple_run) begin
      last_beat = run_beat == 9'd383;
    end else if (double_run) begin
      last_beat = run_beat == 9'd191;
    end else begin
      last_beat = run_beat == 9'd95;
    end
  end

  assign run_end = sum_valid && last_beat;

  always_ff @(posedge clk) begin
    if (rst) begin
      run_beat <= 9'd0;
    end else if (run_end) begin
      run_beat <= 9'd0;
    end else if (sum_valid) begin
      run_beat <= run_beat + 9'd1;
    end
  end

  // SELECTION QUEUE
  // An accepted run pushes its selection, and its last summed beat pops it at the product edge. Entry 0 is
  // the run whose beats reach the product stage. At most two runs are open between acceptance and the egress
  // FIFO, so two entries never fill up. A free entry holds zeros, the configured twist.
  logic [1:0] select_valid;
  logic [1:0] select_negate;
  logic [1:0] select_hop_only;
  logic [1:0] kept_valid;
  logic [1:0] kept_negate;
  logic [1:0] kept_hop_only;
  logic [1:0] push_entry;
  logic       next_hop_only;

  assign kept_valid = run_end ? {1'b0, select_valid[1]} : select_valid;
  assign kept_negate = run_end ? {1'b0, select_negate[1]} : select_negate;
  assign kept_hop_only = run_end ? {1'b0, select_hop_only[1]} : select_hop_only;
  assign push_entry = run_accepted ? {kept_valid[0], ~kept_valid[0]} : 2'b00;

  always_ff @(posedge clk) begin
    if (rst) begin
      select_valid <= 2'b00;
      select_negate <= 2'b00;
      select_hop_only <= 2'b00;
    end else begin
      select_valid <= kept_valid | push_entry;
      select_negate <= kept_negate | (push_entry & {2{run_negate}});
      select_hop_only <= kept_hop_only | (push_entry & {2{run_hop_only}});
    end
  end

  always_ff @(posedge clk) begin
    if (!rst && run_accepted) begin
      assert (kept_valid != 2'b11)
        else $error("run accepted with two selections queued");
    end
  end

  // The factor for the next edge follows the entry that is at the head once this edge's pop is done. A run
  // pushed into an empty queue sets it one edge later, long before its first beat.
  assign next_hop_only = kept_hop_only[0];

  // PRODUCT STAGE
  // The run's factor is held in a register of its own, loaded with zero for a run
  // without twist, so that no gate lies on an operand. -a flips the sign of the product term.
  // Each product is kept as two partial products, of the factor's signed high byte and of its
  // unsigned low byte, whose sum the twist stage takes, so that the multiply fits the period.
  logic signed [15:0]             twist_factor;
  logic                           product_valid;
  logic                           product_negative;
  logic signed [SUM_BITS-1:0]     delayed_sum [PARTS];
  logic signed [PARTIAL_BITS-1:0] product_high [PARTS];
  logic signed [PARTIAL_BITS-1:0] product_low [PARTS];

  always_ff @(posedge clk) begin
    if (rst) begin
      product_valid <= 1'b0;
      product_negative <= 1'b0;
      twist_factor <= 16'sd0;
    end else begin
      product_valid <= sum_valid;
      product_negative <= negative_sign ^ select_negate[0];
      twist_factor <= next_hop_only ? 16'sd0 : cfg_twist;
    end
  end

  // Each part takes the product of a with its partner, so the real part takes a * Xi and the imaginary part
  // a * Xr.
  for (genvar part = 0; part < PARTS; part++) begin : g_product
    logic signed [SUM_BITS-1:0] own;
    logic signed [SUM_BITS-1:0] partner;

    assign own = sum_data[part * SUM_BITS +: SUM_BITS];
    assign partner = sum_data[(part ^ 1) * SUM_BITS +: SUM_BITS];

    always_ff @(posedge clk) begin
      if (rst) begin
        delayed_sum[part] <= '0;
        product_high[part] <= '0;
        product_low[part] <= '0;
      end else if (sum_valid) begin
        delayed_sum[part] <= own;
        product_high[part] <= $signed(twist_factor[15:8]) * partner;
        product_low[part] <= $signed({1'b0, twist_factor[7:0]}) * partner;
      end
    end
  end

  // TWIST STAGE
  // Yr = Xr * 2^15 + sign * a * Xi and Yi = Xi * 2^15 - sign * a * Xr, exact in 44 bits.
  logic                        wide_valid;
  logic signed [WIDE_BITS-1:0] wide [PARTS];

  always_ff @(posedge clk) begin
    if (rst) begin
      wide_valid <= 1'b0;
    end else begin
      wide_valid <= product_valid;
    end
  end

  for (genvar part = 0; part < PARTS; part++) begin : g_twist
    logic                        subtract;
    logic signed [WIDE_BITS-1:0] scaled;
    logic signed [WIDE_BITS-1:0] term;

    assign subtract = product_negative ^ (part % 2 == 1);
    assign scaled = WIDE_BITS'(delayed_sum[part]) <<< 15;
    assign term = (WIDE_BITS'(product_high[part]) <<< 8) + WIDE_BITS'(product_low[part]);

    always_ff @(posedge clk) begin
      if (rst) begin
        wide[part] <= '0;
      end else if (product_valid) begin
        wide[part] <= subtract ? scaled - term : scaled + term;
      end
    end
  end

  // ROUNDING STAGE
  // The quotient is Y / 2^(20 + shift) rounded down. The guard bit below it and the sticky bits below the guard
  // decide the round up.
  logic                            round_valid;
  logic signed [QUOTIENT_BITS-1:0] quotient [PARTS];
  logic [PARTS-1:0]                round_up;

  always_ff @(posedge clk) begin
    if (rst) begin
      round_valid <= 1'b0;
    end else begin
      round_valid <= wide_valid;
    end
  end

  for (genvar part = 0; part < PARTS; part++) begin : g_round
    logic [5:0]                    guard_index;
    logic signed [QUOTIENT_BITS:0] kept;
    logic [WIDE_BITS-1:0]          below_guard;
    logic                          sticky;

    assign guard_index = 6'd19 + 6'(cfg_shift);
    assign kept = (QUOTIENT_BITS + 1)'(wide[part] >>> guard_index);
    assign below_guard = ~({WIDE_BITS{1'b1}} << guard_index);
    assign sticky = |(wide[part] & below_guard);

    always_ff @(posedge clk) begin
      if (rst) begin
        quotient[part] <= '0;
        round_up[part] <= 1'b0;
      end else if (wide_valid) begin
        quotient[part] <= kept[QUOTIENT_BITS:1];
        round_up[part] <= kept[0] & (sticky | kept[1]);
      end
    end
  end

  // SATURATION STAGE
  always_ff @(posedge clk) begin
    if (rst) begin
      twist_valid <= 1'b0;
    end else begin
      twist_valid <= round_valid;
    end
  end

  for (genvar part = 0; part < PARTS; part++) begin : g_saturate
    logic signed [QUOTIENT_BITS:0] increment;
    logic signed [QUOTIENT_BITS:0] rounded;
    logic                          too_high;
    logic                          too_low;

    assign increment = {{QUOTIENT_BITS{1'b0}}, round_up[part]};
    assign rounded = (QUOTIENT_BITS + 1)'(quotient[part]) + increment;
    assign too_high = rounded > OUT_MAX;
    assign too_low = rounded < OUT_MIN;

    always_ff @(posedge clk) begin
      if (rst) begin
        twist_data[part * OUT_BITS +: OUT_BITS] <= '0;
      end else if (round_valid) begin
        if (too_high) begin
          twist_data[part * OUT_BITS +: OUT_BITS] <= 16'sh7fff;
        end else if (too_low) begin
          twist_data[part * OUT_BITS +: OUT_BITS] <= 16'sh8000;
        end else begin
          twist_data[part * OUT_BITS +: OUT_BITS] <= rounded[OUT_BITS-1:0];
        end
      end
    end
  end

endmodule
