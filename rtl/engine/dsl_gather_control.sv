// Row requests and bank arbitration, spinor bank address registers, tile schedule replica and stall.
module dsl_gather_control #(
  parameter int MULTIPLIERS = dsl_pkg::MULTIPLIERS
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         hold,
  input  logic         site_push,
  input  logic [23:0]  site_bank,
  input  logic [47:0]  site_slot,
  input  logic [15:0]  site_phase,
  output logic         site_space,
  input  logic         load_valid,
  input  logic         load_link,
  input  logic [2:0]   load_bank,
  input  logic [7:0]   load_row,
  input  logic [127:0] load_data,
  input  logic [7:0]   egress_free_words,
  input  logic         egress_word_written,
  output logic [7:0]   spinor_enable,
  output logic [7:0]   spinor_write,
  output logic [63:0]  spinor_address,
  output logic [127:0] spinor_write_data,
  output logic [7:0]   read_valid,
  output logic [23:0]  read_tile,          // bank b at [3b+2:3b]
  output logic [23:0]  read_index,         // row within the site
  output logic [15:0]  read_phase,
  input  logic [7:0]   spin_valid,
  input  logic [31:0]  spin_beat,
  output logic [2:0]   group_read_done,
  output logic [2:0]   group_read_now,
  output logic         slot_end_now,
  input  logic [2:0]   group_complete,
  output logic [7:0]   tile_site_start,
  output logic [7:0]   tile_stall,
  output logic         sites_started,
  output logic         busy
);

  localparam int SLOT = 36 / MULTIPLIERS;
  localparam int ROW_SPACING = 6 / MULTIPLIERS;

  // SCHEDULE REPLICA
  // The plan registers describe the coming edge and load together with the stall register. The reads of
  // an edge are therefore known one cycle before it.
  logic            stall_copy;
  logic            start_copy;
  logic            slot_active;
  logic [5:0]      slot_position;
  logic [5:0]      plan_row;
  logic [2:0]      plan_group;
  logic            plan_end;
  logic [5:0]      row_read_done;
  logic [5:0]      row_read_now;
  logic            edge_fires;
  logic            start_now;
  logic [5:0]      upcoming_position;
  logic            active_after;
  logic [5:0]      position_after;
  logic [2:0]      pending;
  logic [2:0]      pending_after;
  logic            next_start;
  logic            next_slot;
  logic [5:0]      next_position;
  logic [5:0]      next_row;
  logic [2:0]      next_group;
  logic            next_end;
  logic            next_stall;
  logic [7:0][5:0] ring_full;
  logic [5:0]      ring_ready;
  logic [7:0]      in_flight;
  logic            egress_short;

  assign edge_fires = !stall_copy && (slot_active || start_copy);
  assign start_now = edge_fires && !slot_active;
  assign slot_end_now = !stall_copy && plan_end;
  assign row_read_now = stall_copy ? 6'd0 : plan_row;
  assign group_read_now = stall_copy ? 3'd0 : plan_group;

  assign upcoming_position = slot_active ? slot_position : 6'd0;
  assign active_after = edge_fires ? (upcoming_position != 6'(SLOT - 1)) : slot_active;
  assign position_after = edge_fires ? upcoming_position + 6'd1 : slot_position;
  assign pending_after = pending + 3'(site_push) - 3'(start_now);

  // A site pushed in this cycle is left out of the start decision, to keep the queue space off the stall
  // path. It can start one edge later.
  assign next_start = !active_after && (pending - 3'(start_now) != 3'd0);
  assign next_slot = active_after || next_start;
  assign next_position = active_after ? position_after : 6'd0;
  assign next_end = active_after && (position_after == 6'(SLOT - 1));

  always_comb begin
    for (int r = 0; r < 6; r++) begin
      next_row[r] = next_slot && (next_position == 6'(r * ROW_SPACING));
    end
    for (int g = 0; g < 3; g++) begin
      next_group[g] = next_slot && (next_position == 6'(2 * g * ROW_SPACING));
    end
  end

  always_comb begin
    for (int r = 0; r < 6; r++) begin
      ring_ready[r] = 1'b1;
      for (int t = 0; t < 8; t++) begin
        ring_ready[r] = ring_ready[r] && ring_full[t][r];
      end
    end
  end

  assign egress_short = {1'b0, egress_free_words} < {1'b0, in_flight} + 9'd6;
  assign next_stall = |(next_row & ~ring_ready) || |(next_group & ~group_complete) || (next_start && egress_short);

  always_ff @(posedge clk) begin
    if (rst) begin
      stall_copy <= 1'b0;
      tile_stall <= '0;
      start_copy <= 1'b0;
      tile_site_start <= '0;
      slot_active <= 1'b0;
      slot_position <= '0;
      plan_row <= '0;
      plan_group <= '0;
      plan_end <= 1'b0;
      pending <= '0;
      sites_started <= 1'b0;
    end else begin
      stall_copy <= next_stall;
      tile_stall <= {8{next_stall}};
      start_copy <= next_start;
      tile_site_start <= {8{next_start}};
      slot_active <= active_after;
      slot_position <= position_after;
      plan_row <= next_row;
      plan_group <= next_group;
      plan_end <= next_end;
      pending <= pending_after;
      sites_started <= start_now;
    end
  end

  // READ BOOKKEEPING
  always_ff @(posedge clk) begin
    if (rst) begin
      row_read_done <= '0;
      group_read_done <= '0;
    end else if (slot_end_now) begin
      row_read_done <= '0;
      group_read_done <= '0;
    end else begin
      row_read_done <= row_read_done | row_read_now;
      group_read_done <= group_read_done | group_read_now;
    end
  end

  // A row is complete in a ring at the edge that captures its high beat.
  always_ff @(posedge clk) begin
    if (rst) begin
      ring_full <= '0;
    end else begin
      for (int t = 0; t < 8; t++) begin
        for (int r = 0; r < 6; r++) begin
          if (spin_valid[t] && spin_beat[4*t] && spin_beat[4*t+1 +: 3] == 3'(r)) begin
            ring_full[t][r] <= 1'b1;
          end else if (row_read_now[r]) begin
            ring_full[t][r] <= 1'b0;
          end
        end
      end
    end
  end

  // EGRESS WORDS IN FLIGHT
  always_ff @(posedge clk) begin
    if (rst) begin
      in_flight <= '0;
    end else begin
      in_flight <= in_flight + (start_now ? 8'd6 : 8'd0) - 8'(egress_word_written);
    end
  end

  // REQUEST QUEUES
  // Each tile holds the site whose rows it requests (head) and one more (tail). ahead counts the sites by
  // which the head lies beyond the site in the tiles, or the next to start while they are idle.
  logic [7:0]      head_valid;
  logic [7:0][2:0] head_bank;
  logic [7:0][7:0] head_row;
  logic [7:0][2:0] head_index;
  logic [7:0][5:0] head_slot;         // head_index one-hot
  logic [7:0][1:0] head_phase;
  logic [7:0]      tail_valid;
  logic [7:0][2:0] tail_bank;
  logic [7:0][7:0] tail_row;
  logic [7:0][1:0] tail_phase;
  logic [7:0][1:0] ahead;
  logic [7:0]      granted;
  logic [7:0]      candidate;
  logic [7:0][3:0] age;
  logic [7:0]      win;
  logic [7:0]      pop;

  assign site_space = !(|tail_valid);

  // ROW OF BEAT 0
  logic [7:0][7:0] site_row;

  always_comb begin
    for (int t = 0; t < 8; t++) begin
      site_row[t] = {site_slot[6*t +: 6], 2'b00} + {1'b0, site_slot[6*t +: 6], 1'b0};
    end
  end

  always_comb begin
    for (int t = 0; t < 8; t++) begin
      candidate[t] = head_valid[t] && !granted[t] && (ahead[t] == 2'd0 || (ahead[t] == 2'd1 && |(head_slot[t] & row_read_done)));
      age[t] = {ahead[t][0], head_index[t]};
    end
  end

  // BANK ARBITRATION
  // The oldest candidate on a bank wins, the lower tile between equal ages.
  always_comb begin
    for (int t = 0; t < 8; t++) begin
      win[t] = candidate[t];
      for (int u = 0; u < 8; u++) begin
        if (u != t && candidate[u] && head_bank[u] == head_bank[t]) begin
          if (age[u] < age[t] || (age[u] == age[t] && u < t)) begin
            win[t] = 1'b0;
          end
        end
      end
    end
  end

  logic [7:0][7:0] bank_grant;
  logic [7:0]      load_hit;
  logic [7:0][7:0] grant_row;
  logic [7:0][2:0] grant_tile;
  logic [7:0][2:0] grant_index;
  logic [7:0][1:0] grant_phase;

  always_comb begin
    for (int b = 0; b < 8; b++) begin
      load_hit[b] = load_valid && !load_link && !hold && load_bank == 3'(b);
      grant_row[b] = '0;
      grant_tile[b] = '0;
      grant_index[b] = '0;
      grant_phase[b] = '0;
      for (int t = 0; t < 8; t++) begin
        bank_grant[b][t] = win[t] && head_bank[t] == 3'(b);
        grant_row[b] = grant_row[b] | ({8{bank_grant[b][t]}} & head_row[t]);
        grant_tile[b] = grant_tile[b] | ({3{bank_grant[b][t]}} & 3'(t));
        grant_index[b] = grant_index[b] | ({3{bank_grant[b][t]}} & head_index[t]);
        grant_phase[b] = grant_phase[b] | ({2{bank_grant[b][t]}} & head_phase[t]);
      end
    end
  end

  // BANK ADDRESS REGISTERS
  always_ff @(posedge clk) begin
    if (rst) begin
      spinor_enable <= '0;
      spinor_write <= '0;
    end else begin
      for (int b = 0; b < 8; b++) begin
        spinor_enable[b] <= load_hit[b] || |bank_grant[b];
        spinor_write[b] <= load_hit[b];
      end
    end
  end

  // Address and write data matter only in the cycle after they load and carry no enable.
  always_ff @(posedge clk) begin
    for (int b = 0; b < 8; b++) begin
      spinor_address[8*b +: 8] <= load_hit[b] ? load_row : grant_row[b];
      read_tile[3*b +: 3] <= grant_tile[b];
      read_index[3*b +: 3] <= grant_index[b];
      read_phase[2*b +: 2] <= grant_phase[b];
    end
    spinor_write_data <= load_data;
  end

  assign read_valid = spinor_enable & ~spinor_write;

  // QUEUE UPDATE
  // A tile granted in one cycle is no candidate in the next. Its queue therefore moves one cycle after the
  // grant, from the granted register, which keeps the queue update out of the arbitration path.
  always_comb begin
    for (int t = 0; t < 8; t++) begin
      pop[t] = granted[t] && head_index[t] == 3'd5;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      head_valid <= '0;
      head_index <= '0;
      head_slot <= {8{6'b000001}};
      tail_valid <= '0;
      ahead <= '0;
      granted <= '0;
    end else begin
      granted <= win;
      for (int t = 0; t < 8; t++) begin
        ahead[t] <= ahead[t] + 2'(pop[t]) - 2'(slot_end_now);
        if (!head_valid[t] || pop[t]) begin
          head_valid[t] <= tail_valid[t] || site_push;
          head_index[t] <= 3'd0;
          head_slot[t] <= 6'b000001;
          tail_valid[t] <= 1'b0;
        end else begin
          if (granted[t]) begin
            head_index[t] <= head_index[t] + 3'd1;
            head_slot[t] <= {head_slot[t][4:0], 1'b0};
          end
          if (site_push) begin
            tail_valid[t] <= 1'b1;
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int t = 0; t < 8; t++) begin
      if (!head_valid[t] || pop[t]) begin
        head_bank[t] <= tail_valid[t] ? tail_bank[t] : site_bank[3*t +: 3];
        head_row[t] <= tail_valid[t] ? tail_row[t] : site_row[t];
        head_phase[t] <= tail_valid[t] ? tail_phase[t] : site_phase[2*t +: 2];
      end else if (granted[t]) begin
        head_row[t] <= head_row[t] + 8'd1;
      end
      if (!tail_valid[t]) begin
        tail_bank[t] <= site_bank[3*t +: 3];
        tail_row[t] <= site_row[t];
        tail_phase[t] <= site_phase[2*t +: 2];
      end
    end
  end

  assign busy = slot_active || pending != 3'd0 || |head_valid;

  // ASSERTIONS
  always_ff @(posedge clk) begin
    if (!rst) begin
      for (int b = 0; b < 8; b++) begin
        assert ($onehot0(bank_grant[b])) else $error("bank %0d asked for two rows in one cycle", b);
        assert (!(load_hit[b] && |bank_grant[b])) else $error("bank %0d load during a read", b);
      end
      for (int t = 0; t < 8; t++) begin
        assert (!(win[t] && granted[t])) else $error("tile %0d granted in consecutive cycles", t);
        assert (!(pop[t] && ahead[t] == 2'd2)) else $error("tile %0d requests two sites ahead", t);
        assert (!(slot_end_now && ahead[t] == 2'd0)) else $error("tile %0d slot ended before its rows", t);
        for (int r = 0; r < 6; r++) begin
          if (spin_valid[t] && spin_beat[4*t] && spin_beat[4*t+1 +: 3] == 3'(r)) begin
            assert (!ring_full[t][r] || row_read_now[r]) else $error("tile %0d ring row %0d overwritten before its read", t, r);
          end
        end
      end
      assert (!(site_push && !site_space)) else $error("site pushed into a full queue");
      assert (!(egress_word_written && in_flight == 8'd0)) else $error("egress word written with none in flight");
    end
  end

endmodule
