// Packet parser, configuration registers and bank load sequencing.
module dsl_ingress_feeder
  import dsl_pkg::*;
(
  input  logic         clk,
  input  logic         rst,
  input  logic         cfg_rst,
  input  logic         hold,
  input  logic         fifo_valid,
  input  logic [255:0] fifo_data,
  output logic         fifo_ready,
  output logic [23:0]  cfg_dir,
  output logic [15:0]  cfg_twist,
  output logic [15:0]  cfg_phase,
  output logic [3:0]   cfg_shift,
  output logic [3:0]   cfg_extent4,
  output logic         cfg_plain_map,
  output logic         cfg_long_done,
  output logic         load_valid,
  output logic         load_link,
  output logic [2:0]   load_bank,
  output logic [7:0]   load_row,
  output logic [127:0] load_data,
  output logic         run_valid,
  output logic         run_parity,
  output logic         run_negate,
  output logic         run_hop_only,
  input  logic         run_ready,
  input  logic         runs_busy
);

  localparam logic [23:0] DIR_RESET = 24'o76543210;   // tile i has code i

  // HEADER REGISTER
  // A header is taken into this register first and acted on from there, so that the pop never depends on the
  // beat's contents.
  logic [69:4] header;
  logic        config_pending;
  logic        load_pending;
  logic        run_pending;
  logic        link_header;
  logic        loading;
  logic        upper_pending;
  logic        header_pop;
  logic        payload_pop;
  logic        config_apply;
  logic        load_start;
  logic [3:0]  packet_type;

  assign packet_type = fifo_data[3:0];

  always_comb begin
    if (hold) begin
      fifo_ready = 1'b0;
    end else if (loading) begin
      fifo_ready = ~upper_pending;
    end else begin
      fifo_ready = ~(config_pending | load_pending | run_pending);
    end
  end

  assign header_pop = fifo_valid & fifo_ready & ~loading;
  assign payload_pop = fifo_valid & fifo_ready & loading;

  always_ff @(posedge clk) begin
    if (rst) begin
      header <= '0;
      link_header <= 1'b0;
    end else if (header_pop) begin
      header <= fifo_data[69:4];
      link_header <= packet_type == PACKET_LINK_LOAD;
    end
  end

  // PENDING PACKET
  // A header of any other type sets no flag and is dropped.
  assign config_apply = config_pending & ~runs_busy & ~hold;
  assign load_start = load_pending & ~runs_busy & ~hold;
  assign run_valid = run_pending & ~hold;
  assign run_parity = header[4];
  assign run_negate = header[5];
  assign run_hop_only = header[6];

  always_ff @(posedge clk) begin
    if (rst) begin
      config_pending <= 1'b0;
      load_pending <= 1'b0;
      run_pending <= 1'b0;
    end else if (header_pop) begin
      config_pending <= packet_type == PACKET_CONFIG;
      load_pending <= packet_type == PACKET_SPINOR_LOAD || packet_type == PACKET_LINK_LOAD;
      run_pending <= packet_type == PACKET_RUN;
    end else begin
      if (config_apply) begin
        config_pending <= 1'b0;
      end
      if (load_start) begin
        load_pending <= 1'b0;
      end
      if (run_valid && run_ready) begin
        run_pending <= 1'b0;
      end
    end
  end

  // CONFIGURATION
  // Only the core reset request clears the configuration, so it survives a fabric reset.
  always_ff @(posedge clk) begin
    if (cfg_rst) begin
      cfg_dir <= DIR_RESET;
      cfg_twist <= 16'd0;
      cfg_phase <= 16'd0;
      cfg_shift <= 4'd0;
      cfg_extent4 <= 4'd0;
      cfg_plain_map <= 1'b0;
      cfg_long_done <= 1'b0;
    end else if (config_apply && !rst) begin
      cfg_dir <= header[27:4];
      cfg_twist <= header[43:28];
      cfg_phase <= header[59:44];
      cfg_shift <= header[63:60];
      cfg_extent4 <= header[67:64];
      cfg_plain_map <= header[68];
      cfg_long_done <= header[69];
    end
  end

  // LOAD SEQUENCING
  // Every payload beat gives two row writes on consecutive cycles, so a beat is popped at most every other
  // cycle. A row count of zero takes no payload.
  logic [8:0]   rows_left;
  logic [7:0]   next_row;
  logic [127:0] upper_data;
  logic [8:0]   row_count;

  assign row_count = header[24:16];

  always_ff @(posedge clk) begin
    if (rst) begin
      loading <= 1'b0;
      rows_left <= 9'd0;
      next_row <= 8'd0;
      load_link <= 1'b0;
      load_bank <= 3'd0;
    end else if (load_start) begin
      loading <= row_count != 9'd0;
      rows_left <= row_count;
      next_row <= header[15:8];
      load_link <= link_header;
      load_bank <= link_header ? {1'b0, header[5:4]} : header[6:4];
    end else if (payload_pop) begin
      loading <= rows_left > 9'd2;
      rows_left <= rows_left > 9'd1 ? rows_left - 9'd2 : 9'd0;
      next_row <= next_row + 8'd2;
    end
  end

  logic load_write;

  always_ff @(posedge clk) begin
    if (rst) begin
      load_write <= 1'b0;
      upper_pending <= 1'b0;
      load_row <= 8'd0;
      load_data <= '0;
      upper_data <= '0;
    end else if (payload_pop) begin
      load_write <= 1'b1;
      upper_pending <= rows_left > 9'd1;
      load_row <= next_row;
      load_data <= fifo_data[127:0];
      upper_data <= fifo_data[255:128];
    end else if (upper_pending && !hold) begin
      load_write <= 1'b1;
      upper_pending <= 1'b0;
      load_row <= load_row + 8'd1;
      load_data <= upper_data;
    end else if (!hold) begin
      load_write <= 1'b0;
    end
  end

  assign load_valid = load_write & ~hold;

endmodule
