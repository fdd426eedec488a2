// Spinor input register, input ring and spin projection to half-spinors.
module dsl_tile_projector #(
  parameter int MULTIPLIERS = dsl_pkg::MULTIPLIERS
) (
  input  logic        clk,
  input  logic        clk_row,
  input  logic        clk_half,
  input  logic        rst_n,
  input  logic [2:0]  cfg_dir,

  input  logic        spin_valid,
  input  logic [3:0]  spin_beat,
  input  logic [1:0]  spin_phase,
  input  logic [63:0] spin_data,

  input  logic [5:0]  row_pointer,
  input  logic        half_load,
  output logic [67:0] half_spinor,      // {h[1], h[0]}, each {imag, real} of 17 bits
  output logic [1:0]  site_phase
);

  logic        spin_valid_q;
  logic [3:0]  spin_beat_q;
  logic [1:0]  spin_phase_q;
  logic [63:0] spin_data_q;
  logic [63:0] ring [12];
  logic [1:0]  ring_phase;
  logic [127:0] row_data;
  logic        swap;
  logic [1:0]  kappa [2];
  logic [67:0] projected;

  // INPUT REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n)
      spin_valid_q <= 1'b0;
    else
      spin_valid_q <= spin_valid;
  end

  always_ff @(posedge clk) begin
    spin_beat_q <= spin_beat;
    spin_phase_q <= spin_phase;
    spin_data_q <= spin_data;
  end

  // RING
  for (genvar b = 0; b < 12; b++) begin : beat
    always_ff @(posedge clk) begin
      if (spin_valid_q && spin_beat_q == 4'(b))
        ring[b] <= spin_data_q;
    end
  end

  always_ff @(posedge clk) begin
    if (spin_valid_q && spin_beat_q == 4'd0)
      ring_phase <= spin_phase_q;
  end

  always_comb begin
    row_data = '0;
    for (int r = 0; r < 6; r++) begin
      if (row_pointer[r])
        row_data = row_data | {ring[2 * r + 1], ring[2 * r]};
    end
  end

  // PROJECTION COEFFICIENTS
  always_comb begin
    case (cfg_dir[2:1])
      2'd0: begin
        swap = 1'b1;
        kappa[0] = 2'd1;
        kappa[1] = 2'd1;
      end
      2'd1: begin
        swap = 1'b1;
        kappa[0] = 2'd0;
        kappa[1] = 2'd2;
      end
      2'd2: begin
        swap = 1'b0;
        kappa[0] = 2'd1;
        kappa[1] = 2'd3;
      end
      default: begin
        swap = 1'b0;
        kappa[0] = 2'd2;
        kappa[1] = 2'd2;
      end
    endcase
    kappa[0] = kappa[0] + {cfg_dir[0], 1'b0};
    kappa[1] = kappa[1] + {cfg_dir[0], 1'b0};
  end

  // PROJECTION
  // The quarter turn kappa[a] becomes a choice of part and an add or subtract in 17 bits, so no
  // 16-bit value is negated.
  for (genvar a = 0; a < 2; a++) begin : component
    logic signed [15:0] upper_real;
    logic signed [15:0] upper_imag;
    logic signed [15:0] lower_real;
    logic signed [15:0] lower_imag;
    logic [31:0]        lower;
    logic signed [15:0] term_real;
    logic signed [15:0] term_imag;
    logic               subtract_real;
    logic               subtract_imag;
    logic signed [16:0] sum_real;
    logic signed [16:0] sum_imag;

    assign upper_real = row_data[32 * a +: 16];
    assign upper_imag = row_data[32 * a + 16 +: 16];
    assign lower = (swap ^ (a == 1)) ? row_data[127:96] : row_data[95:64];
    assign lower_real = lower[15:0];
    assign lower_imag = lower[31:16];

    assign term_real = kappa[a][0] ? lower_imag : lower_real;
    assign term_imag = kappa[a][0] ? lower_real : lower_imag;
    assign subtract_real = kappa[a] == 2'd1 || kappa[a] == 2'd2;
    assign subtract_imag = kappa[a][1];

    assign sum_real = subtract_real ? 17'(upper_real) - 17'(term_real) : 17'(upper_real) + 17'(term_real);
    assign sum_imag = subtract_imag ? 17'(upper_imag) - 17'(term_imag) : 17'(upper_imag) + 17'(term_imag);

    assign projected[34 * a +: 34] = {sum_imag, sum_real};
  end

  // HALF-SPINOR REGISTER
  // With an odd number of lanes the component of a lane alternates from cycle to cycle, so the
  // two halves swap in every cycle of the row and each lane reads a fixed half.
  if (MULTIPLIERS % 2 == 1) begin : swap_halves
    always_ff @(posedge clk_half) begin
      if (half_load)
        half_spinor <= projected;
      else
        half_spinor <= {half_spinor[33:0], half_spinor[67:34]};
    end
  end else begin : hold
    always_ff @(posedge clk_half) begin
      half_spinor <= projected;
    end
  end

  always_ff @(posedge clk_row) begin
    if (row_pointer[0])
      site_phase <= ring_phase;
  end

  // CHECKS
  // A register may start random in simulation, and so may the hub's and the tile's reset registers
  // ahead of rst_n, so a low rst_n is taken as the hub's reset only from the third edge on. The
  // checks start once the unit has seen such a reset. Synthesis drops these two registers, which
  // load nothing but the assertions.
  logic [1:0] check_edges = 2'd0;
  logic       check_armed = 1'b0;

  always_ff @(posedge clk) begin
    if (check_edges != 2'd2)
      check_edges <= check_edges + 2'd1;
    else if (!rst_n)
      check_armed <= 1'b1;
  end

  spin_beat_range: assert property (@(posedge clk) disable iff (!rst_n || !check_armed)
    spin_valid_q |-> spin_beat_q < 4'd12);

endmodule
