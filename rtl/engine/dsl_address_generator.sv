// Output-site walker with the neighbor bank, row and face phase of every tile.
module dsl_address_generator (
  input  logic        clk,
  input  logic        rst,
  input  logic [23:0] cfg_dir,
  input  logic [15:0] cfg_phase,
  input  logic [3:0]  cfg_extent4,
  input  logic        cfg_plain_map,
  input  logic        run_valid,
  input  logic        run_parity,
  output logic        run_ready,
  output logic        site_valid,
  input  logic        site_ready,
  output logic [23:0] site_bank,       // tile i at [3i+2:3i]
  output logic [47:0] site_slot,       // slot of the neighbor, tile i at [6i+5:6i]
  output logic [15:0] site_phase,      // tile i at [2i+1:2i]
  output logic [7:0]  site_link_row,   // 6 s
  output logic        busy
);

  // DIMENSION ORDER AND STRIDES
  // Source index n = sum of C[mu] * stride[mu], except for the halved dimension, which adds C >> 1.
  logic [2:0]      fours;
  logic [3:0][1:0] fours_before;
  logic [3:0][1:0] rank;
  logic [3:0][6:0] stride_next;
  logic [1:0]      half_next;
  logic [6:0]      pad_second;
  logic [6:0]      pad_third;

  assign fours = 3'(cfg_extent4[0]) + 3'(cfg_extent4[1]) + 3'(cfg_extent4[2]) + 3'(cfg_extent4[3]);
  assign fours_before[0] = 2'd0;
  assign fours_before[1] = 2'(cfg_extent4[0]);
  assign fours_before[2] = 2'(cfg_extent4[0]) + 2'(cfg_extent4[1]);
  assign fours_before[3] = 2'(cfg_extent4[0]) + 2'(cfg_extent4[1]) + 2'(cfg_extent4[2]);
  assign pad_second = (fours >= 3'd2) ? 7'd21 : 7'd15;
  assign pad_third = (fours >= 3'd2) ? 7'd84 : 7'd60;

  always_comb begin
    for (int mu = 0; mu < 4; mu++) begin
      if (cfg_extent4[mu]) begin
        rank[mu] = fours_before[mu];
      end else begin
        rank[mu] = 2'(fours) + 2'(mu) - fours_before[mu];
      end
    end
  end

  always_comb begin
    half_next = 2'd0;
    for (int mu = 3; mu >= 0; mu--) begin
      if (!cfg_plain_map && cfg_extent4[mu]) begin
        half_next = 2'(mu);
      end
    end
  end

  always_comb begin
    if (cfg_plain_map) begin
      stride_next[0] = 7'd0;
      stride_next[1] = cfg_extent4[0] ? 7'd3 : 7'd2;
      stride_next[2] = cfg_extent4[1] ? 7'(stride_next[1] * 3'd6) : 7'(stride_next[1] * 3'd4);
      stride_next[3] = cfg_extent4[2] ? 7'(stride_next[2] * 3'd6) : 7'(stride_next[2] * 3'd4);
    end else begin
      for (int mu = 0; mu < 4; mu++) begin
        case (rank[mu])
          2'd1:    stride_next[mu] = 7'd3;
          2'd2:    stride_next[mu] = pad_second;
          2'd3:    stride_next[mu] = pad_third;
          default: stride_next[mu] = 7'd0;
        endcase
      end
    end
  end

  // CONFIGURATION REGISTERS
  // The configuration is static during a run. The strides reach the products one cycle after a change and
  // the tile values reach the neighbor stage two cycles after it, both before the first site of a run that
  // follows it.
  logic [3:0][6:0] stride;
  logic [1:0]      half_dimension;
  logic [3:0]      extent4;
  logic [3:0][1:0] coordinate_max;
  logic [7:0][1:0] tile_dimension;
  logic [7:0]      tile_backward;
  logic [7:0]      tile_on_half;
  logic [7:0][6:0] tile_stride;
  logic [7:0][1:0] tile_face_phase;

  always_ff @(posedge clk) begin
    if (rst) begin
      stride <= '0;
      half_dimension <= '0;
      extent4 <= '0;
      tile_dimension <= '0;
      tile_backward <= '0;
      tile_on_half <= '0;
      tile_stride <= '0;
      tile_face_phase <= '0;
    end else begin
      stride <= stride_next;
      half_dimension <= half_next;
      extent4 <= cfg_extent4;
      for (int t = 0; t < 8; t++) begin
        tile_dimension[t] <= cfg_dir[3*t+1 +: 2];
        tile_backward[t] <= cfg_dir[3*t];
        tile_on_half[t] <= cfg_dir[3*t+1 +: 2] == half_dimension;
        tile_stride[t] <= stride[cfg_dir[3*t+1 +: 2]];
        tile_face_phase[t] <= cfg_phase[2*cfg_dir[3*t +: 3] +: 2];
      end
    end
  end

  always_comb begin
    for (int mu = 0; mu < 4; mu++) begin
      coordinate_max[mu] = extent4[mu] ? 2'd3 : 2'd1;
    end
  end

  // WALKER
  logic            walking;
  logic            walk_parity;
  logic [3:0][1:0] walk_x;
  logic [4:0]      walk_index;
  logic [3:0]      at_last;
  logic            walk_last;
  logic [3:0][1:0] step_x;
  logic            advance;
  logic            run_accept;

  assign run_ready = !walking;
  assign run_accept = run_valid && !walking;

  assign at_last[0] = !extent4[0] || walk_x[0][1];
  assign at_last[1] = walk_x[1] == coordinate_max[1];
  assign at_last[2] = walk_x[2] == coordinate_max[2];
  assign at_last[3] = walk_x[3] == coordinate_max[3];
  assign walk_last = &at_last;

  // x moves by two within the parity, then y, z and t count with carry
  always_comb begin
    step_x = walk_x;
    if (!at_last[0]) begin
      step_x[0] = walk_x[0] + 2'd2;
    end else begin
      step_x[1] = at_last[1] ? 2'd0 : walk_x[1] + 2'd1;
      if (at_last[1]) begin
        step_x[2] = at_last[2] ? 2'd0 : walk_x[2] + 2'd1;
        if (at_last[2]) begin
          step_x[3] = walk_x[3] + 2'd1;
        end
      end
      step_x[0] = {1'b0, walk_parity ^ step_x[1][0] ^ step_x[2][0] ^ step_x[3][0]};
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      walking <= 1'b0;
      walk_parity <= 1'b0;
      walk_x <= '0;
      walk_index <= '0;
    end else if (run_accept) begin
      walking <= 1'b1;
      walk_parity <= run_parity;
      walk_x <= {6'd0, 1'b0, run_parity};
      walk_index <= '0;
    end else if (walking && advance) begin
      walking <= !walk_last;
      walk_x <= step_x;
      walk_index <= walk_index + 5'd1;
    end
  end

  // PRODUCTS
  logic            first_valid;
  logic [3:0][8:0] first_term;
  logic            first_half_even;
  logic [3:0][1:0] first_x;
  logic [7:0]      first_link_row;
  logic [3:0][2:0] box;

  always_comb begin
    for (int mu = 0; mu < 4; mu++) begin
      box[mu] = 3'(walk_x[mu]) + 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      first_valid <= 1'b0;
    end else if (advance) begin
      first_valid <= walking;
    end
  end

  always_ff @(posedge clk) begin
    if (advance && walking) begin
      for (int mu = 0; mu < 4; mu++) begin
        if (half_dimension == 2'(mu)) begin
          first_term[mu] <= 9'(box[mu][2:1]);
        end else begin
          first_term[mu] <= 9'(box[mu] * stride[mu]);
        end
      end
      first_half_even <= !box[half_dimension][0];
      first_x <= walk_x;
      first_link_row <= {walk_index, 2'b00} + {1'b0, walk_index, 1'b0};
    end
  end

  // SITE INDEX
  logic            second_valid;
  logic [8:0]      second_index;
  logic            second_half_even;
  logic [3:0][1:0] second_x;
  logic [7:0]      second_link_row;

  always_ff @(posedge clk) begin
    if (rst) begin
      second_valid <= 1'b0;
    end else if (advance) begin
      second_valid <= first_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (advance && first_valid) begin
      second_index <= first_term[0] + first_term[1] + first_term[2] + first_term[3];
      second_half_even <= first_half_even;
      second_x <= first_x;
      second_link_row <= first_link_row;
    end
  end

  // NEIGHBOR OF EVERY TILE
  logic [7:0][9:0] offset;
  logic [7:0][8:0] neighbor;
  logic [7:0][1:0] phase;

  always_comb begin
    for (int t = 0; t < 8; t++) begin
      logic leaves;
      if (tile_on_half[t]) begin
        if (tile_backward[t]) begin
          offset[t] = second_half_even ? 10'h3ff : 10'd0;
        end else begin
          offset[t] = second_half_even ? 10'd0 : 10'd1;
        end
      end else if (tile_backward[t]) begin
        offset[t] = 10'd0 - 10'(tile_stride[t]);
      end else begin
        offset[t] = 10'(tile_stride[t]);
      end
      neighbor[t] = 9'({1'b0, second_index} + offset[t]);
      if (tile_backward[t]) begin
        leaves = second_x[tile_dimension[t]] == 2'd0;
      end else begin
        leaves = second_x[tile_dimension[t]] == coordinate_max[tile_dimension[t]];
      end
      phase[t] = leaves ? tile_face_phase[t] : 2'd0;
    end
  end

  // The stages move only while the output register is empty, which keeps the queue space out of their
  // enables. One site in two cycles is far more than the tiles take.
  assign advance = !site_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      site_valid <= 1'b0;
    end else if (advance) begin
      site_valid <= second_valid;
    end else if (site_ready) begin
      site_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (advance && second_valid) begin
      for (int t = 0; t < 8; t++) begin
        site_bank[3*t +: 3] <= neighbor[t][2:0];
        site_slot[6*t +: 6] <= neighbor[t][8:3];
        site_phase[2*t +: 2] <= phase[t];
      end
      site_link_row <= second_link_row;
    end
  end

  assign busy = walking || first_valid || second_valid || site_valid;

endmodule
