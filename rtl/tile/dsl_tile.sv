// Hopping tile: projection, SU(3) product and reconstruction for one direction.
module dsl_tile #(
  parameter int MULTIPLIERS = dsl_pkg::MULTIPLIERS      // 1 to 3
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [2:0]  cfg_dir,
  input  logic        site_start,
  input  logic        stall,
  input  logic        spin_valid,
  input  logic [3:0]  spin_beat,
  input  logic [1:0]  spin_phase,
  input  logic [63:0] spin_data,
  input  logic        link_valid,
  input  logic [3:0]  link_beat,
  input  logic [31:0] link_data,
  output logic        res_valid,
  output logic [95:0] res_data,
  input  logic        scan_en,
  input  logic [1:0]  scan_in,
  output logic [1:0]  scan_out
);

  localparam int STORE_GROUPS = 12 / MULTIPLIERS;

  logic                      rst_n_q;
  logic [2:0]                cfg_dir_q;
  logic                      clk_pipe;
  logic                      clk_row;
  logic                      clk_half;
  logic                      half_load;
  logic                      link_load;
  logic                      clk_link;
  logic                      clk_product;
  logic                      clk_chain;
  logic [STORE_GROUPS-1:0]   clk_store;
  logic                      clk_result;
  logic [5:0]                row_pointer;
  logic [2:0]                group_pointer;
  logic [6/MULTIPLIERS-1:0]  cycle;
  logic [2*MULTIPLIERS-1:0]  operand_high;
  logic                      product_first;
  logic                      emit_start;
  logic [5:0]                emit_row;
  logic                      emit_odd;
  logic [67:0]               half_spinor;
  logic [1:0]                site_phase;
  logic [72*MULTIPLIERS-1:0] sums;

  // RESET REGISTER
  // The hub's reset is registered here, ahead of its fan-out to every clock gate enable, so that
  // the port keeps a full period. It costs one cycle of reset latency at either edge of the reset.
  always_ff @(posedge clk) begin
    rst_n_q <= rst_n;
  end

  // CONFIGURATION REGISTER
  always_ff @(posedge clk) begin
    cfg_dir_q <= cfg_dir;
  end

  // Scan chains are stitched after synthesis.
  assign scan_out = 2'b00;

  // UNITS
  dsl_tile_sequencer #(
    .MULTIPLIERS (MULTIPLIERS)
  ) u_sequencer (
    .clk           (clk),
    .rst_n         (rst_n_q),
    .stall         (stall),
    .scan_en       (scan_en),
    .site_start    (site_start),
    .clk_pipe      (clk_pipe),
    .clk_row       (clk_row),
    .clk_half      (clk_half),
    .clk_link      (clk_link),
    .clk_product   (clk_product),
    .clk_chain     (clk_chain),
    .clk_store     (clk_store),
    .clk_result    (clk_result),
    .row_pointer   (row_pointer),
    .half_load     (half_load),
    .group_pointer (group_pointer),
    .link_load     (link_load),
    .cycle         (cycle),
    .operand_high  (operand_high),
    .product_first (product_first),
    .emit_start    (emit_start),
    .emit_row      (emit_row),
    .emit_odd      (emit_odd),
    .res_valid     (res_valid)
  );

  dsl_tile_projector #(
    .MULTIPLIERS (MULTIPLIERS)
  ) u_projector (
    .clk         (clk),
    .clk_row     (clk_row),
    .clk_half    (clk_half),
    .rst_n       (rst_n_q),
    .cfg_dir     (cfg_dir_q),
    .spin_valid  (spin_valid),
    .spin_beat   (spin_beat),
    .spin_phase  (spin_phase),
    .spin_data   (spin_data),
    .row_pointer (row_pointer),
    .half_load   (half_load),
    .half_spinor (half_spinor),
    .site_phase  (site_phase)
  );

  dsl_tile_multiplier #(
    .MULTIPLIERS (MULTIPLIERS)
  ) u_multiplier (
    .clk           (clk),
    .clk_link      (clk_link),
    .clk_product   (clk_product),
    .clk_chain     (clk_chain),
    .rst_n         (rst_n_q),
    .backward      (cfg_dir_q[0]),
    .link_valid    (link_valid),
    .link_beat     (link_beat),
    .link_data     (link_data),
    .group_pointer (group_pointer),
    .link_load     (link_load),
    .operand_high  (operand_high),
    .product_first (product_first),
    .half_spinor   (half_spinor),
    .sums          (sums)
  );

  dsl_tile_reconstruct #(
    .MULTIPLIERS (MULTIPLIERS)
  ) u_reconstruct (
    .clk_pipe    (clk_pipe),
    .clk_store   (clk_store),
    .clk_result  (clk_result),
    .cfg_dir     (cfg_dir_q),
    .sums        (sums),
    .site_phase  (site_phase),
    .emit_start  (emit_start),
    .emit_row    (emit_row),
    .emit_odd    (emit_odd),
    .res_data    (res_data)
  );

endmodule
