// Link input register, link buffer in U or U-dagger order, and the multiply-accumulate lanes.
module dsl_tile_multiplier #(
  parameter int MULTIPLIERS = dsl_pkg::MULTIPLIERS
) (
  input  logic                          clk,
  input  logic                          clk_link,
  input  logic                          clk_product,
  input  logic                          clk_chain,
  input  logic                          rst_n,
  input  logic                          backward,

  input  logic                          link_valid,
  input  logic [3:0]                    link_beat,
  input  logic [31:0]                   link_data,

  input  logic [2:0]                    group_pointer,
  input  logic                          link_load,
  input  logic [2*MULTIPLIERS-1:0]      operand_high,
  input  logic                          product_first,
  input  logic [67:0]                   half_spinor,
  output logic [72*MULTIPLIERS-1:0]     sums
);

  logic        link_valid_q;
  logic [3:0]  link_beat_q;
  logic [31:0] link_data_q;
  logic [3:0]  position;
  logic [31:0] link_buffer [9];
  logic [95:0] column;
  logic [95:0] link_column;

  // INPUT REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n)
      link_valid_q <= 1'b0;
    else
      link_valid_q <= link_valid;
  end

  always_ff @(posedge clk) begin
    link_beat_q <= link_beat;
    link_data_q <= link_data;
  end

  // LINK BUFFER
  // A backward tile stores U transposed, so position 3c + g always holds the factor of
  // output color c and input color g.
  always_comb begin
    position = link_beat_q;
    if (backward) begin
      case (link_beat_q)
        4'd1: position = 4'd3;
        4'd2: position = 4'd6;
        4'd3: position = 4'd1;
        4'd5: position = 4'd7;
        4'd6: position = 4'd2;
        4'd7: position = 4'd5;
        default: position = link_beat_q;
      endcase
    end
  end

  for (genvar e = 0; e < 9; e++) begin : element
    always_ff @(posedge clk) begin
      if (link_valid_q && position == 4'(e))
        link_buffer[e] <= link_data_q;
    end
  end

  // LINK GROUP REGISTER
  always_comb begin
    column = '0;
    for (int g = 0; g < 3; g++) begin
      if (group_pointer[g])
        column = column | {link_buffer[6 + g], link_buffer[3 + g], link_buffer[g]};
    end
  end

  // With one or two lanes every lane takes the same color in a cycle, so the register turns
  // whenever that color changes and the lanes read its first element. Three lanes take
  // different colors and select their own.
  if (MULTIPLIERS == 3) begin : hold
    always_ff @(posedge clk_link) begin
      link_column <= column;
    end
  end else begin : turn
    always_ff @(posedge clk_link) begin
      if (link_load)
        link_column <= column;
      else
        link_column <= {link_column[31:0], link_column[95:32]};
    end
  end

  // LANES
  for (genvar m = 0; m < MULTIPLIERS; m++) begin : lane
    logic [31:0] u_operand;

    if (MULTIPLIERS == 3) begin : select
      for (genvar half = 0; half < 2; half++) begin : part
        assign u_operand[16 * half +: 16] = operand_high[2 * m + half] ? link_column[32 * ((3 + m) / 2) + 16 * half +: 16]
                                                                      : link_column[32 * (m / 2) + 16 * half +: 16];
      end
    end else begin : first
      assign u_operand = link_column[31:0];
    end

    dsl_tile_lane #(
      .MULTIPLIERS (MULTIPLIERS)
    ) u_lane (
      .clk_product   (clk_product),
      .clk_chain     (clk_chain),
      .backward      (backward),
      .product_first (product_first),
      .h_operand     (half_spinor[34 * (m % 2) +: 34]),
      .u_operand     (u_operand),
      .sum           (sums[72 * m +: 72])
    );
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

  link_beat_range: assert property (@(posedge clk) disable iff (!rst_n || !check_armed)
    link_valid_q |-> link_beat_q < 4'd9);

endmodule
