// Bank data and hold registers with the 16-to-1 beat select of every tile.
module dsl_crossbar (
  input  logic          clk,
  input  logic          rst,
  input  logic [7:0]    read_valid,
  input  logic [23:0]   read_tile,
  input  logic [23:0]   read_index,
  input  logic [15:0]   read_phase,
  input  logic [1023:0] spinor_read_data,
  output logic [7:0]    spin_valid,
  output logic [31:0]   spin_beat,
  output logic [15:0]   spin_phase,
  output logic [511:0]  spin_data
);

  // READ PIPELINE
  // Tags follow each bank read from the address register (edge 0) past the SRAM (edge 1) to the data
  // register (edge 2). The hold register takes the high half at edge 3.
  logic [7:0]        sram_valid;
  logic [7:0][2:0]   sram_tile;
  logic [7:0][2:0]   sram_index;
  logic [7:0][1:0]   sram_phase;
  logic [7:0]        data_valid;
  logic [7:0][2:0]   data_tile;
  logic [7:0][2:0]   data_index;
  logic [7:0][1:0]   data_phase;
  logic [7:0][127:0] data_register;
  logic [7:0][63:0]  hold_register;

  always_ff @(posedge clk) begin
    if (rst) begin
      sram_valid <= '0;
      data_valid <= '0;
    end else begin
      sram_valid <= read_valid;
      data_valid <= sram_valid;
    end
  end

  // A stage is read only in the cycle after it loads. The stages therefore load every cycle and carry no
  // enable multiplexer.
  always_ff @(posedge clk) begin
    for (int b = 0; b < 8; b++) begin
      sram_tile[b] <= read_tile[3*b +: 3];
      sram_index[b] <= read_index[3*b +: 3];
      sram_phase[b] <= read_phase[2*b +: 2];
      data_register[b] <= spinor_read_data[128*b +: 128];
      data_tile[b] <= sram_tile[b];
      data_index[b] <= sram_index[b];
      data_phase[b] <= sram_phase[b];
      hold_register[b] <= data_register[b][127:64];
    end
  end

  // SELECT DECODE
  // Low beats come from a data register one edge after the SRAM stage and high beats from a hold register
  // one edge after the data register. Each select is decoded from the stage before its source.
  logic [7:0][7:0]  low_hit;
  logic [7:0][7:0]  high_hit;
  logic [7:0][2:0]  hit_index;
  logic [7:0][1:0]  hit_phase;
  logic [7:0][15:0] select;

  always_comb begin
    for (int t = 0; t < 8; t++) begin
      hit_index[t] = '0;
      hit_phase[t] = '0;
      for (int b = 0; b < 8; b++) begin
        low_hit[t][b] = sram_valid[b] && sram_tile[b] == 3'(t);
        high_hit[t][b] = data_valid[b] && data_tile[b] == 3'(t);
        hit_index[t] = hit_index[t] | ({3{low_hit[t][b]}} & sram_index[b]) | ({3{high_hit[t][b]}} & data_index[b]);
        hit_phase[t] = hit_phase[t] | ({2{low_hit[t][b]}} & sram_phase[b]) | ({2{high_hit[t][b]}} & data_phase[b]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      select <= '0;
      spin_valid <= '0;
      spin_beat <= '0;
      spin_phase <= '0;
    end else begin
      for (int t = 0; t < 8; t++) begin
        select[t] <= {high_hit[t], low_hit[t]};
        spin_valid[t] <= |low_hit[t] || |high_hit[t];
        spin_beat[4*t +: 4] <= {hit_index[t], |high_hit[t]};
        spin_phase[2*t +: 2] <= hit_phase[t];
      end
    end
  end

  // BEAT SELECT
  // An AND-OR of the sixteen sources with registered one-hot control, since the long wire to the tile
  // follows it in the same cycle.
  always_comb begin
    for (int t = 0; t < 8; t++) begin
      logic [63:0] beat;
      beat = '0;
      for (int b = 0; b < 8; b++) begin
        beat = beat | ({64{select[t][b]}} & data_register[b][63:0]);
        beat = beat | ({64{select[t][8+b]}} & hold_register[b]);
      end
      spin_data[64*t +: 64] = beat;
    end
  end

  // ASSERTION SHADOW
  // A stamp of the address edge travels beside every read and through the same select, so that the
  // assertions below see the latency that the tile sees.
  logic [15:0]       shadow_cycle;
  logic [7:0][15:0]  shadow_sram_stamp;
  logic [7:0][15:0]  shadow_data_stamp;
  logic [7:0][15:0]  shadow_hold_stamp;
  logic [7:0][2:0]   shadow_hold_tile;
  logic [7:0][15:0]  shadow_stamp;
  logic [7:0][2:0]   shadow_tile;

  always_ff @(posedge clk) begin
    if (rst) begin
      shadow_cycle <= '0;
    end else begin
      shadow_cycle <= shadow_cycle + 16'd1;
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < 8; b++) begin
      shadow_sram_stamp[b] <= read_valid[b] ? shadow_cycle : 16'hffff;
      shadow_data_stamp[b] <= shadow_sram_stamp[b];
      shadow_hold_stamp[b] <= shadow_data_stamp[b];
      shadow_hold_tile[b] <= data_tile[b];
    end
  end

  always_comb begin
    for (int t = 0; t < 8; t++) begin
      shadow_stamp[t] = '0;
      shadow_tile[t] = '0;
      for (int b = 0; b < 8; b++) begin
        shadow_stamp[t] = shadow_stamp[t] | ({16{select[t][b]}} & shadow_data_stamp[b]);
        shadow_stamp[t] = shadow_stamp[t] | ({16{select[t][8+b]}} & shadow_hold_stamp[b]);
        shadow_tile[t] = shadow_tile[t] | ({3{select[t][b]}} & data_tile[b]);
        shadow_tile[t] = shadow_tile[t] | ({3{select[t][8+b]}} & shadow_hold_tile[b]);
      end
    end
  end

  // ASSERTIONS
  // A beat reaches the tile input register 3 (low) or 4 (high) edges after its bank address register, and
  // no tile receives two beats in one cycle.
  always_ff @(posedge clk) begin
    if (!rst) begin
      for (int t = 0; t < 8; t++) begin
        assert (!(|low_hit[t] && |high_hit[t])) else $error("tile %0d receives two beats in one cycle", t);
        assert ($onehot0(low_hit[t]) && $onehot0(high_hit[t])) else $error("tile %0d selects two banks", t);
        if (spin_valid[t]) begin
          assert ($onehot(select[t])) else $error("tile %0d beat without a single source", t);
          assert (shadow_cycle + 16'd1 - shadow_stamp[t] == (spin_beat[4*t] ? 16'd4 : 16'd3))
            else $error("tile %0d beat %0d not 3 or 4 edges after its address", t, spin_beat[4*t +: 4]);
          assert (shadow_tile[t] == 3'(t)) else $error("tile %0d receives a beat read for another tile", t);
        end
      end
    end
  end

endmodule
