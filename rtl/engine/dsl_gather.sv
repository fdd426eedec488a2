// Neighbor gather of the hub: site walker, row arbitration, spinor crossbar and link streams.
module dsl_gather #(
  parameter int MULTIPLIERS = dsl_pkg::MULTIPLIERS
) (
  input  logic          clk,
  input  logic          rst,
  input  logic          hold,
  input  logic [23:0]   cfg_dir,
  input  logic [15:0]   cfg_phase,
  input  logic [3:0]    cfg_extent4,
  input  logic          cfg_plain_map,
  input  logic          run_valid,
  input  logic          run_parity,
  output logic          run_ready,
  input  logic          load_valid,
  input  logic          load_link,
  input  logic [2:0]    load_bank,
  input  logic [7:0]    load_row,
  input  logic [127:0]  load_data,
  input  logic [7:0]    egress_free_words,
  input  logic          egress_word_written,
  output logic [7:0]    spinor_enable,
  output logic [7:0]    spinor_write,
  output logic [63:0]   spinor_address,
  output logic [127:0]  spinor_write_data,
  input  logic [1023:0] spinor_read_data,
  output logic [3:0]    link_enable,
  output logic [3:0]    link_write,
  output logic [31:0]   link_address,
  output logic [127:0]  link_write_data,
  input  logic [511:0]  link_read_data,
  output logic [7:0]    tile_site_start,
  output logic [7:0]    tile_stall,
  output logic [7:0]    spin_valid,
  output logic [31:0]   spin_beat,
  output logic [15:0]   spin_phase,
  output logic [511:0]  spin_data,
  output logic [7:0]    link_valid,
  output logic [31:0]   link_beat,
  output logic [255:0]  link_data,
  output logic          sites_started,
  output logic          busy
);

  logic         site_valid;
  logic         site_push;
  logic         request_space;
  logic         link_space;
  logic         site_space;
  logic [23:0]  site_bank;
  logic [47:0]  site_slot;
  logic [15:0]  site_phase;
  logic [7:0]   site_link_row;
  logic         walker_busy;
  logic         control_busy;
  logic [7:0]   read_valid;
  logic [23:0]  read_tile;
  logic [23:0]  read_index;
  logic [15:0]  read_phase;
  logic [2:0]   group_read_done;
  logic [2:0]   group_read_now;
  logic         slot_end_now;
  logic [2:0]   group_complete;

  // A site enters the request queues of every tile and the link queues of every stream together.
  assign site_space = request_space && link_space;
  assign site_push = site_valid && site_space;
  assign busy = walker_busy || control_busy;

  dsl_address_generator u_address_generator (
    .clk           (clk),
    .rst           (rst),
    .cfg_dir       (cfg_dir),
    .cfg_phase     (cfg_phase),
    .cfg_extent4   (cfg_extent4),
    .cfg_plain_map (cfg_plain_map),
    .run_valid     (run_valid),
    .run_parity    (run_parity),
    .run_ready     (run_ready),
    .site_valid    (site_valid),
    .site_ready    (site_space),
    .site_bank     (site_bank),
    .site_slot     (site_slot),
    .site_phase    (site_phase),
    .site_link_row (site_link_row),
    .busy          (walker_busy)
  );

  dsl_gather_control #(
    .MULTIPLIERS (MULTIPLIERS)
  ) u_gather_control (
    .clk                 (clk),
    .rst                 (rst),
    .hold                (hold),
    .site_push           (site_push),
    .site_bank           (site_bank),
    .site_slot           (site_slot),
    .site_phase          (site_phase),
    .site_space          (request_space),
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
    .read_valid          (read_valid),
    .read_tile           (read_tile),
    .read_index          (read_index),
    .read_phase          (read_phase),
    .spin_valid          (spin_valid),
    .spin_beat           (spin_beat),
    .group_read_done     (group_read_done),
    .group_read_now      (group_read_now),
    .slot_end_now        (slot_end_now),
    .group_complete      (group_complete),
    .tile_site_start     (tile_site_start),
    .tile_stall          (tile_stall),
    .sites_started       (sites_started),
    .busy                (control_busy)
  );

  dsl_crossbar u_crossbar (
    .clk              (clk),
    .rst              (rst),
    .read_valid       (read_valid),
    .read_tile        (read_tile),
    .read_index       (read_index),
    .read_phase       (read_phase),
    .spinor_read_data (spinor_read_data),
    .spin_valid       (spin_valid),
    .spin_beat        (spin_beat),
    .spin_phase       (spin_phase),
    .spin_data        (spin_data)
  );

  dsl_link_feeder u_link_feeder (
    .clk             (clk),
    .rst             (rst),
    .hold            (hold),
    .cfg_dir         (cfg_dir),
    .site_push       (site_push),
    .site_link_row   (site_link_row),
    .site_space      (link_space),
    .load_valid      (load_valid),
    .load_link       (load_link),
    .load_bank       (load_bank),
    .load_row        (load_row),
    .load_data       (load_data),
    .link_enable     (link_enable),
    .link_write      (link_write),
    .link_address    (link_address),
    .link_write_data (link_write_data),
    .link_read_data  (link_read_data),
    .group_read_done (group_read_done),
    .group_read_now  (group_read_now),
    .slot_end_now    (slot_end_now),
    .group_complete  (group_complete),
    .link_valid      (link_valid),
    .link_beat       (link_beat),
    .link_data       (link_data)
  );

endmodule
