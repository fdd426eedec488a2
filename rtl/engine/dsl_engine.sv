// Twisted-mass hopping engine: eight tiles, their banks and the hub.
module dsl_engine (
  input  logic         clk_core,
  input  logic         clk_fab,
  input  logic         rst_core_n,
  input  logic         rst_fab_n,
  input  logic         in_valid,
  input  logic         in_first,
  input  logic [255:0] in_data,
  output logic         in_ready,
  output logic         out_valid,
  output logic [127:0] out_data,
  input  logic         out_ready,
  output logic         done,
  input  logic         scan_en,
  input  logic [19:0]  scan_in,
  output logic [19:0]  scan_out
);

  localparam int TILES = dsl_pkg::TILES;
  localparam int SPINOR_BANKS = dsl_pkg::SPINOR_BANKS;
  localparam int LINK_BANKS = dsl_pkg::LINK_BANKS;

  // RESETS
  logic core_hold;
  logic core_stopping;
  logic core_rst;
  logic fab_rst;
  logic fab_open;
  logic cfg_rst;

  dsl_reset_ctrl u_reset_ctrl (
    .clk_core      (clk_core),
    .clk_fab       (clk_fab),
    .rst_core_n    (rst_core_n),
    .rst_fab_n     (rst_fab_n),
    .core_hold     (core_hold),
    .core_stopping (core_stopping),
    .core_rst      (core_rst),
    .fab_close     (),
    .fab_rst       (fab_rst),
    .fab_open      (fab_open)
  );

  // The configuration is cleared by the core reset alone, so its request is synchronized here on its own.
  dsl_reset_sync u_config_reset_sync (
    .clk     (clk_core),
    .rst_n   (rst_core_n),
    .request (cfg_rst)
  );

  // INGRESS
  logic         ingress_valid;
  logic [255:0] ingress_data;
  logic         ingress_ready;

  dsl_ingress_fifo u_ingress_fifo (
    .clk_fab   (clk_fab),
    .fab_rst   (fab_rst),
    .fab_open  (fab_open),
    .in_valid  (in_valid),
    .in_first  (in_first),
    .in_data   (in_data),
    .in_ready  (in_ready),
    .clk_core  (clk_core),
    .core_rst  (core_rst),
    .core_hold (core_hold),
    .rd_valid  (ingress_valid),
    .rd_data   (ingress_data),
    .rd_ready  (ingress_ready)
  );

  logic [23:0]  cfg_dir;
  logic [15:0]  cfg_twist;
  logic [15:0]  cfg_phase;
  logic [3:0]   cfg_shift;
  logic [3:0]   cfg_extent4;
  logic         cfg_plain_map;
  logic         cfg_long_done;
  logic         load_valid;
  logic         load_link;
  logic [2:0]   load_bank;
  logic [7:0]   load_row;
  logic [127:0] load_data;
  logic         run_valid;
  logic         run_parity;
  logic         run_negate;
  logic         run_hop_only;
  logic         run_ready;
  logic         runs_busy;

  dsl_ingress_feeder u_ingress_feeder (
    .clk           (clk_core),
    .rst           (core_rst),
    .cfg_rst       (cfg_rst),
    .hold          (core_hold),
    .fifo_valid    (ingress_valid),
    .fifo_data     (ingress_data),
    .fifo_ready    (ingress_ready),
    .cfg_dir       (cfg_dir),
    .cfg_twist     (cfg_twist),
    .cfg_phase     (cfg_phase),
    .cfg_shift     (cfg_shift),
    .cfg_extent4   (cfg_extent4),
    .cfg_plain_map (cfg_plain_map),
    .cfg_long_done (cfg_long_done),
    .load_valid    (load_valid),
    .load_link     (load_link),
    .load_bank     (load_bank),
    .load_row      (load_row),
    .load_data     (load_data),
    .run_valid     (run_valid),
    .run_parity    (run_parity),
    .run_negate    (run_negate),
    .run_hop_only  (run_hop_only),
    .run_ready     (run_ready),
    .runs_busy     (runs_busy)
  );

  // GATHER
  logic [7:0]    egress_free_words;
  logic          egress_word_written;
  logic [7:0]    spinor_enable;
  logic [7:0]    spinor_write;
  logic [63:0]   spinor_address;
  logic [127:0]  spinor_write_data;
  logic [1023:0] spinor_read_data;
  logic [3:0]    link_enable;
  logic [3:0]    link_write;
  logic [31:0]   link_address;
  logic [127:0]  link_write_data;
  logic [511:0]  link_read_data;
  logic [7:0]    tile_site_start;
  logic [7:0]    tile_stall;
  logic [7:0]    spin_valid;
  logic [31:0]   spin_beat;
  logic [15:0]   spin_phase;
  logic [511:0]  spin_data;
  logic [7:0]    link_valid;
  logic [31:0]   link_beat;
  logic [255:0]  link_data;

  dsl_gather u_gather (
    .clk                 (clk_core),
    .rst                 (core_rst),
    .hold                (core_hold),
    .cfg_dir             (cfg_dir),
    .cfg_phase           (cfg_phase),
    .cfg_extent4         (cfg_extent4),
    .cfg_plain_map       (cfg_plain_map),
    .run_valid           (run_valid),
    .run_parity          (run_parity),
    .run_ready           (run_ready),
    .load_valid          (load_valid),
    .load_link           (load_link),
    .load_bank           (load_bank),
    .load_row            (load_row),
    .load_data           (load_data),
    .egress_free_words   (egress_free_words),
    .egress_word_written (egress_word_written),
    .spinor_enable       (spinor_enable),
    .spinor_write        (spinor_write),
    .spinor_address      (spinor_address),
    .spinor_write_data   (spinor_write_data),
    .spinor_read_data    (spinor_read_data),
    .link_enable         (link_enable),
    .link_write          (link_write),
    .link_address        (link_address),
    .link_write_data     (link_write_data),
    .link_read_data      (link_read_data),
    .tile_site_start     (tile_site_start),
    .tile_stall          (tile_stall),
    .spin_valid          (spin_valid),
    .spin_beat           (spin_beat),
    .spin_phase          (spin_phase),
    .spin_data           (spin_data),
    .link_valid          (link_valid),
    .link_beat           (link_beat),
    .link_data           (link_data),
    .sites_started       (),
    .busy                ()
  );

  // SPINOR BANKS
  dsl_sram_256x128 u_spinor_bank_0 (
    .clk          (clk_core),
    .chip_enable  (spinor_enable[0]),
    .write_enable (spinor_write[0]),
    .address      (spinor_address[7:0]),
    .write_data   (spinor_write_data),
    .read_data    (spinor_read_data[127:0])
  );

  dsl_sram_256x128 u_spinor_bank_1 (
    .clk          (clk_core),
    .chip_enable  (spinor_enable[1]),
    .write_enable (spinor_write[1]),
    .address      (spinor_address[15:8]),
    .write_data   (spinor_write_data),
    .read_data    (spinor_read_data[255:128])
  );

  dsl_sram_256x128 u_spinor_bank_2 (
    .clk          (clk_core),
    .chip_enable  (spinor_enable[2]),
    .write_enable (spinor_write[2]),
    .address      (spinor_address[23:16]),
    .write_data   (spinor_write_data),
    .read_data    (spinor_read_data[383:256])
  );

  dsl_sram_256x128 u_spinor_bank_3 (
    .clk          (clk_core),
    .chip_enable  (spinor_enable[3]),
    .write_enable (spinor_write[3]),
    .address      (spinor_address[31:24]),
    .write_data   (spinor_write_data),
    .read_data    (spinor_read_data[511:384])
  );

  dsl_sram_256x128 u_spinor_bank_4 (
    .clk          (clk_core),
    .chip_enable  (spinor_enable[4]),
    .write_enable (spinor_write[4]),
    .address      (spinor_address[39:32]),
    .write_data   (spinor_write_data),
    .read_data    (spinor_read_data[639:512])
  );

  dsl_sram_256x128 u_spinor_bank_5 (
    .clk          (clk_core),
    .chip_enable  (spinor_enable[5]),
    .write_enable (spinor_write[5]),
    .address      (spinor_address[47:40]),
    .write_data   (spinor_write_data),
    .read_data    (spinor_read_data[767:640])
  );

  dsl_sram_256x128 u_spinor_bank_6 (
    .clk          (clk_core),
    .chip_enable  (spinor_enable[6]),
    .write_enable (spinor_write[6]),
    .address      (spinor_address[55:48]),
    .write_data   (spinor_write_data),
    .read_data    (spinor_read_data[895:768])
  );

  dsl_sram_256x128 u_spinor_bank_7 (
    .clk          (clk_core),
    .chip_enable  (spinor_enable[7]),
    .write_enable (spinor_write[7]),
    .address      (spinor_address[63:56]),
    .write_data   (spinor_write_data),
    .read_data    (spinor_read_data[1023:896])
  );

  // LINK BANKS
  dsl_sram_256x128 u_link_bank_0 (
    .clk          (clk_core),
    .chip_enable  (link_enable[0]),
    .write_enable (link_write[0]),
    .address      (link_address[7:0]),
    .write_data   (link_write_data),
    .read_data    (link_read_data[127:0])
  );

  dsl_sram_256x128 u_link_bank_1 (
    .clk          (clk_core),
    .chip_enable  (link_enable[1]),
    .write_enable (link_write[1]),
    .address      (link_address[15:8]),
    .write_data   (link_write_data),
    .read_data    (link_read_data[255:128])
  );

  dsl_sram_256x128 u_link_bank_2 (
    .clk          (clk_core),
    .chip_enable  (link_enable[2]),
    .write_enable (link_write[2]),
    .address      (link_address[23:16]),
    .write_data   (link_write_data),
    .read_data    (link_read_data[383:256])
  );

  dsl_sram_256x128 u_link_bank_3 (
    .clk          (clk_core),
    .chip_enable  (link_enable[3]),
    .write_enable (link_write[3]),
    .address      (link_address[31:24]),
    .write_data   (link_write_data),
    .read_data    (link_read_data[511:384])
  );

  // TILES
  // Each tile takes its reset from a register of its own, so that the eight copies can be placed apart.
  logic [TILES-1:0]    tile_rst_n;
  logic [TILES-1:0]    res_valid;
  logic [96*TILES-1:0] res_data;

  for (genvar tile = 0; tile < TILES; tile++) begin : g_tile_reset
    always_ff @(posedge clk_core) begin
      tile_rst_n[tile] <= ~core_rst;
    end
  end

  dsl_tile u_tile_0 (
    .clk        (clk_core),
    .rst_n      (tile_rst_n[0]),
    .cfg_dir    (cfg_dir[2:0]),
    .site_start (tile_site_start[0]),
    .stall      (tile_stall[0]),
    .spin_valid (spin_valid[0]),
    .spin_beat  (spin_beat[3:0]),
    .spin_phase (spin_phase[1:0]),
    .spin_data  (spin_data[63:0]),
    .link_valid (link_valid[0]),
    .link_beat  (link_beat[3:0]),
    .link_data  (link_data[31:0]),
    .res_valid  (res_valid[0]),
    .res_data   (res_data[95:0]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[1:0]),
    .scan_out   (scan_out[1:0])
  );

  dsl_tile u_tile_1 (
    .clk        (clk_core),
    .rst_n      (tile_rst_n[1]),
    .cfg_dir    (cfg_dir[5:3]),
    .site_start (tile_site_start[1]),
    .stall      (tile_stall[1]),
    .spin_valid (spin_valid[1]),
    .spin_beat  (spin_beat[7:4]),
    .spin_phase (spin_phase[3:2]),
    .spin_data  (spin_data[127:64]),
    .link_valid (link_valid[1]),
    .link_beat  (link_beat[7:4]),
    .link_data  (link_data[63:32]),
    .res_valid  (res_valid[1]),
    .res_data   (res_data[191:96]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[3:2]),
    .scan_out   (scan_out[3:2])
  );

  dsl_tile u_tile_2 (
    .clk        (clk_core),
    .rst_n      (tile_rst_n[2]),
    .cfg_dir    (cfg_dir[8:6]),
    .site_start (tile_site_start[2]),
    .stall      (tile_stall[2]),
    .spin_valid (spin_valid[2]),
    .spin_beat  (spin_beat[11:8]),
    .spin_phase (spin_phase[5:4]),
    .spin_data  (spin_data[191:128]),
    .link_valid (link_valid[2]),
    .link_beat  (link_beat[11:8]),
    .link_data  (link_data[95:64]),
    .res_valid  (res_valid[2]),
    .res_data   (res_data[287:192]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[5:4]),
    .scan_out   (scan_out[5:4])
  );

  dsl_tile u_tile_3 (
    .clk        (clk_core),
    .rst_n      (tile_rst_n[3]),
    .cfg_dir    (cfg_dir[11:9]),
    .site_start (tile_site_start[3]),
    .stall      (tile_stall[3]),
    .spin_valid (spin_valid[3]),
    .spin_beat  (spin_beat[15:12]),
    .spin_phase (spin_phase[7:6]),
    .spin_data  (spin_data[255:192]),
    .link_valid (link_valid[3]),
    .link_beat  (link_beat[15:12]),
    .link_data  (link_data[127:96]),
    .res_valid  (res_valid[3]),
    .res_data   (res_data[383:288]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[7:6]),
    .scan_out   (scan_out[7:6])
  );

  dsl_tile u_tile_4 (
    .clk        (clk_core),
    .rst_n      (tile_rst_n[4]),
    .cfg_dir    (cfg_dir[14:12]),
    .site_start (tile_site_start[4]),
    .stall      (tile_stall[4]),
    .spin_valid (spin_valid[4]),
    .spin_beat  (spin_beat[19:16]),
    .spin_phase (spin_phase[9:8]),
    .spin_data  (spin_data[319:256]),
    .link_valid (link_valid[4]),
    .link_beat  (link_beat[19:16]),
    .link_data  (link_data[159:128]),
    .res_valid  (res_valid[4]),
    .res_data   (res_data[479:384]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[9:8]),
    .scan_out   (scan_out[9:8])
  );

  dsl_tile u_tile_5 (
    .clk        (clk_core),
    .rst_n      (tile_rst_n[5]),
    .cfg_dir    (cfg_dir[17:15]),
    .site_start (tile_site_start[5]),
    .stall      (tile_stall[5]),
    .spin_valid (spin_valid[5]),
    .spin_beat  (spin_beat[23:20]),
    .spin_phase (spin_phase[11:10]),
    .spin_data  (spin_data[383:320]),
    .link_valid (link_valid[5]),
    .link_beat  (link_beat[23:20]),
    .link_data  (link_data[191:160]),
    .res_valid  (res_valid[5]),
    .res_data   (res_data[575:480]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[11:10]),
    .scan_out   (scan_out[11:10])
  );

  dsl_tile u_tile_6 (
    .clk        (clk_core),
    .rst_n      (tile_rst_n[6]),
    .cfg_dir    (cfg_dir[20:18]),
    .site_start (tile_site_start[6]),
    .stall      (tile_stall[6]),
    .spin_valid (spin_valid[6]),
    .spin_beat  (spin_beat[27:24]),
    .spin_phase (spin_phase[13:12]),
    .spin_data  (spin_data[447:384]),
    .link_valid (link_valid[6]),
    .link_beat  (link_beat[27:24]),
    .link_data  (link_data[223:192]),
    .res_valid  (res_valid[6]),
    .res_data   (res_data[671:576]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[13:12]),
    .scan_out   (scan_out[13:12])
  );

  dsl_tile u_tile_7 (
    .clk        (clk_core),
    .rst_n      (tile_rst_n[7]),
    .cfg_dir    (cfg_dir[23:21]),
    .site_start (tile_site_start[7]),
    .stall      (tile_stall[7]),
    .spin_valid (spin_valid[7]),
    .spin_beat  (spin_beat[31:28]),
    .spin_phase (spin_phase[15:14]),
    .spin_data  (spin_data[511:448]),
    .link_valid (link_valid[7]),
    .link_beat  (link_beat[31:28]),
    .link_data  (link_data[255:224]),
    .res_valid  (res_valid[7]),
    .res_data   (res_data[767:672]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[15:14]),
    .scan_out   (scan_out[15:14])
  );

  // Hub chains 16 to 19 are stitched after synthesis.
  assign scan_out[19:16] = 4'b0000;

  // RESULT PATH
  logic         sum_valid;
  logic [107:0] sum_data;
  logic         twist_valid;
  logic [63:0]  twist_data;

  dsl_sum u_sum (
    .clk       (clk_core),
    .rst       (core_rst),
    .res_valid (res_valid),
    .res_data  (res_data),
    .sum_valid (sum_valid),
    .sum_data  (sum_data)
  );

  dsl_twist u_twist (
    .clk          (clk_core),
    .rst          (core_rst),
    .sum_valid    (sum_valid),
    .sum_data     (sum_data),
    .cfg_twist    (cfg_twist),
    .cfg_shift    (cfg_shift),
    .cfg_extent4  (cfg_extent4),
    .run_accepted (run_valid & run_ready),
    .run_negate   (run_negate),
    .run_hop_only (run_hop_only),
    .twist_valid  (twist_valid),
    .twist_data   (twist_data)
  );

  // EGRESS
  logic         egress_write;
  logic [127:0] egress_data;
  logic [7:0]   egress_read_pointer;
  logic         run_done;

  dsl_egress_feeder u_egress_feeder (
    .clk                 (clk_core),
    .rst                 (core_rst),
    .hold                (core_hold),
    .twist_valid         (twist_valid),
    .twist_data          (twist_data),
    .cfg_extent4         (cfg_extent4),
    .run_accepted        (run_valid & run_ready),
    .fifo_write          (egress_write),
    .fifo_data           (egress_data),
    .fifo_free_words     (egress_free_words),
    .fifo_read_pointer   (egress_read_pointer),
    .egress_word_written (egress_word_written),
    .runs_busy           (runs_busy),
    .done                (run_done)
  );

  dsl_egress_fifo u_egress_fifo (
    .clk_core     (clk_core),
    .core_rst     (core_rst),
    .core_hold    (core_hold),
    .wr_valid     (egress_write),
    .wr_data      (egress_data),
    .free_words   (egress_free_words),
    .read_pointer (egress_read_pointer),
    .clk_fab      (clk_fab),
    .fab_rst      (fab_rst),
    .fab_open     (fab_open),
    .out_valid    (out_valid),
    .out_data     (out_data),
    .out_ready    (out_ready)
  );

  // DONE PORT
  // The port falls as soon as a reset request is seen. The core logic resets four cycles later, and
  // until then, after power-up, its state is arbitrary and could raise done.
  // With long_done set, the register holds done for a second cycle. That cycle takes the setting in
  // force during the first, and a reset request drops it like the first.
  logic run_done_delayed;

  always_ff @(posedge clk_core) begin
    if (core_rst || core_stopping) begin
      run_done_delayed <= 1'b0;
      done <= 1'b0;
    end else begin
      run_done_delayed <= run_done;
      done <= run_done | cfg_long_done & run_done_delayed;
    end
  end

  // CHECKS
  // A tile whose edge the stall suppressed presents no beat in the next cycle, so each result
  // beat is valid for exactly one cycle.
  for (genvar tile = 0; tile < TILES; tile++) begin : g_beat_check
    beat_once: assert property (@(posedge clk_core) disable iff (core_rst || core_hold)
      tile_stall[tile] |=> !res_valid[tile]);
  end

endmodule
