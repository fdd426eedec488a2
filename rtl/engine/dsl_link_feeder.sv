// Link bank reads and the element streams of the eight direction codes.
module dsl_link_feeder (
  input  logic         clk,
  input  logic         rst,
  input  logic         hold,
  input  logic [23:0]  cfg_dir,
  input  logic         site_push,
  input  logic [7:0]   site_link_row,     // 6 s
  output logic         site_space,
  input  logic         load_valid,
  input  logic         load_link,
  input  logic [2:0]   load_bank,
  input  logic [7:0]   load_row,
  input  logic [127:0] load_data,
  output logic [3:0]   link_enable,
  output logic [3:0]   link_write,
  output logic [31:0]  link_address,
  output logic [127:0] link_write_data,
  input  logic [511:0] link_read_data,
  input  logic [2:0]   group_read_done,
  input  logic [2:0]   group_read_now,
  input  logic         slot_end_now,
  output logic [2:0]   group_complete,
  output logic [7:0]   link_valid,
  output logic [31:0]  link_beat,
  output logic [255:0] link_data
);

  // Stream s = 2 mu + sign serves direction code s. Its buffer holds one link in send order: position p is
  // element 3 (p mod 3) + p / 3 of a forward link and element p of a backward link.
  function automatic logic [3:0] send_element(input logic backward, input logic [3:0] position);
    if (backward) begin
      return position;
    end
    case (position)
      4'd1:    return 4'd3;
      4'd2:    return 4'd6;
      4'd3:    return 4'd1;
      4'd5:    return 4'd7;
      4'd6:    return 4'd2;
      4'd7:    return 4'd5;
      default: return position;
    endcase
  endfunction

  // Position of the last element of link row j to be sent, after which the row may be read again.
  function automatic int row_last(input int stream, input int row);
    if (row == 2) begin
      return 8;
    end
    if (row == 1) begin
      return 7;
    end
    return (stream % 2 == 1) ? 3 : 6;
  endfunction

  // SITE QUEUES
  // The head holds the next link row to read, which keeps the adder out of the address path.
  logic [7:0]        queue_head_valid;
  logic [7:0][7:0]   queue_head_row;
  logic [7:0]        queue_tail_valid;
  logic [7:0][7:0]   queue_tail_row;
  logic [7:0][1:0]   load_part;
  logic [7:0][2:0]   row_owned;
  logic [7:0]        request;
  logic [7:0]        take;
  logic [7:0]        queue_pop;
  logic [7:0][7:0]   first_row;

  assign site_space = !(|queue_tail_valid);

  always_comb begin
    for (int s = 0; s < 8; s++) begin
      first_row[s] = site_link_row + ((s % 2 == 1) ? 8'd3 : 8'd0);
      request[s] = queue_head_valid[s] && !(load_part[s] == 2'd0 ? row_owned[s][0] : (load_part[s] == 2'd1 ? row_owned[s][1] : row_owned[s][2]));
    end
  end

  always_comb begin
    for (int mu = 0; mu < 4; mu++) begin
      take[2*mu] = request[2*mu];
      take[2*mu+1] = request[2*mu+1] && !request[2*mu];
    end
  end

  always_comb begin
    for (int s = 0; s < 8; s++) begin
      queue_pop[s] = take[s] && load_part[s] == 2'd2;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      queue_head_valid <= '0;
      queue_tail_valid <= '0;
      load_part <= '0;
    end else begin
      for (int s = 0; s < 8; s++) begin
        if (take[s]) begin
          load_part[s] <= (load_part[s] == 2'd2) ? 2'd0 : load_part[s] + 2'd1;
        end
        if (!queue_head_valid[s] || queue_pop[s]) begin
          queue_head_valid[s] <= queue_tail_valid[s] || site_push;
          queue_tail_valid[s] <= 1'b0;
        end else if (site_push) begin
          queue_tail_valid[s] <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < 8; s++) begin
      if (!queue_head_valid[s] || queue_pop[s]) begin
        queue_head_row[s] <= queue_tail_valid[s] ? queue_tail_row[s] : first_row[s];
      end else if (take[s]) begin
        queue_head_row[s] <= queue_head_row[s] + 8'd1;
      end
      if (!queue_tail_valid[s]) begin
        queue_tail_row[s] <= first_row[s];
      end
    end
  end

  // LINK BANK ADDRESS REGISTERS
  // The forward stream of a dimension reads first.
  logic [3:0]      load_hit;
  logic [3:0]      read_backward;
  logic [3:0][1:0] read_part;
  logic [3:0]      read_valid;

  always_comb begin
    for (int mu = 0; mu < 4; mu++) begin
      load_hit[mu] = load_valid && load_link && !hold && load_bank[1:0] == 2'(mu);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      link_enable <= '0;
      link_write <= '0;
    end else begin
      for (int mu = 0; mu < 4; mu++) begin
        link_enable[mu] <= load_hit[mu] || take[2*mu] || take[2*mu+1];
        link_write[mu] <= load_hit[mu];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int mu = 0; mu < 4; mu++) begin
      if (load_hit[mu]) begin
        link_address[8*mu +: 8] <= load_row;
      end else if (take[2*mu+1]) begin
        link_address[8*mu +: 8] <= queue_head_row[2*mu+1];
      end else begin
        link_address[8*mu +: 8] <= queue_head_row[2*mu];
      end
      read_backward[mu] <= !take[2*mu];
      read_part[mu] <= take[2*mu] ? load_part[2*mu] : load_part[2*mu+1];
    end
    link_write_data <= load_data;
  end

  assign read_valid = link_enable & ~link_write;

  // READ PIPELINE
  // The buffers take each row straight from the SRAM pins at edge 2, since the link path has no latency
  // bound.
  logic [3:0]      sram_valid;
  logic [3:0]      sram_backward;
  logic [3:0][1:0] sram_part;

  always_ff @(posedge clk) begin
    if (rst) begin
      sram_valid <= '0;
    end else begin
      sram_valid <= read_valid;
    end
  end

  always_ff @(posedge clk) begin
    sram_backward <= read_backward;
    sram_part <= read_part;
  end

  // STREAM BUFFERS
  logic [7:0][8:0]       landed;
  logic [7:0][8:0][31:0] element;
  logic [7:0][8:0]       position;     // send position, one-hot
  logic [7:0][1:0]       ahead;
  logic [7:0]            emit;
  logic [7:0][2:0]       emit_group;   // group of the send position, one-hot
  logic [7:0][8:0]       arrive;

  always_comb begin
    for (int s = 0; s < 8; s++) begin
      for (int p = 0; p < 9; p++) begin
        arrive[s][p] = sram_valid[s/2] && sram_backward[s/2] == 1'(s % 2) && sram_part[s/2] == 2'(int'(send_element(1'(s % 2), 4'(p))) / 4);
      end
    end
  end

  always_comb begin
    for (int s = 0; s < 8; s++) begin
      emit_group[s] = {|position[s][8:6], |position[s][5:3], |position[s][2:0]};
      emit[s] = |(landed[s] & position[s]) && (ahead[s] == 2'd0 || (ahead[s] == 2'd1 && |(emit_group[s] & group_read_done)));
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < 8; s++) begin
      for (int p = 0; p < 9; p++) begin
        if (arrive[s][p]) begin
          element[s][p] <= link_read_data[128*(s/2) + 32*(int'(send_element(1'(s % 2), 4'(p))) % 4) +: 32];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      landed <= '0;
      row_owned <= '0;
      position <= {8{9'b000000001}};
      ahead <= '0;
    end else begin
      for (int s = 0; s < 8; s++) begin
        ahead[s] <= ahead[s] + 2'(emit[s] && position[s][8]) - 2'(slot_end_now);
        if (emit[s]) begin
          position[s] <= {position[s][7:0], position[s][8]};
        end
        for (int p = 0; p < 9; p++) begin
          if (arrive[s][p]) begin
            landed[s][p] <= 1'b1;
          end else if (emit[s] && position[s][p]) begin
            landed[s][p] <= 1'b0;
          end
        end
        for (int j = 0; j < 3; j++) begin
          if (take[s] && load_part[s] == 2'(j)) begin
            row_owned[s][j] <= 1'b1;
          end else if (emit[s] && position[s][row_last(s, j)]) begin
            row_owned[s][j] <= 1'b0;
          end
        end
      end
    end
  end

  // SEND SELECT
  logic [7:0][3:0]  send_beat;
  logic [7:0][31:0] send_data;

  always_comb begin
    for (int s = 0; s < 8; s++) begin
      send_beat[s] = '0;
      send_data[s] = '0;
      for (int p = 0; p < 9; p++) begin
        send_beat[s] = send_beat[s] | ({4{position[s][p]}} & send_element(1'(s % 2), 4'(p)));
        send_data[s] = send_data[s] | ({32{position[s][p]}} & element[s][p]);
      end
    end
  end

  // GROUP COMPLETION
  // A group is complete in the link buffers at the edge that captures its last element, two edges after it
  // is sent.
  logic [7:0][2:0] group_sent;
  logic [7:0][2:0] group_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      group_sent <= '0;
      group_ready <= '0;
    end else begin
      for (int s = 0; s < 8; s++) begin
        group_sent[s] <= {3{emit[s]}} & {position[s][8], position[s][5], position[s][2]};
        for (int g = 0; g < 3; g++) begin
          if (group_sent[s][g]) begin
            group_ready[s][g] <= 1'b1;
          end else if (group_read_now[g]) begin
            group_ready[s][g] <= 1'b0;
          end
        end
      end
    end
  end

  always_comb begin
    for (int g = 0; g < 3; g++) begin
      group_complete[g] = 1'b1;
      for (int s = 0; s < 8; s++) begin
        group_complete[g] = group_complete[g] && group_ready[s][g];
      end
    end
  end

  // TILE LINK REGISTERS
  always_ff @(posedge clk) begin
    if (rst) begin
      link_valid <= '0;
      link_beat <= '0;
    end else begin
      for (int t = 0; t < 8; t++) begin
        link_valid[t] <= emit[cfg_dir[3*t +: 3]];
        link_beat[4*t +: 4] <= send_beat[cfg_dir[3*t +: 3]];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int t = 0; t < 8; t++) begin
      link_data[32*t +: 32] <= send_data[cfg_dir[3*t +: 3]];
    end
  end

  // ASSERTIONS
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(site_push && !site_space)) else $error("link site pushed into a full queue");
      for (int mu = 0; mu < 4; mu++) begin
        assert (!(load_hit[mu] && (take[2*mu] || take[2*mu+1]))) else $error("link bank %0d load during a read", mu);
      end
      for (int s = 0; s < 8; s++) begin
        for (int p = 0; p < 9; p++) begin
          assert (!(arrive[s][p] && landed[s][p])) else $error("stream %0d element %0d overwritten before it was sent", s, p);
        end
        assert (!(slot_end_now && ahead[s] == 2'd0)) else $error("stream %0d slot ended before its link", s);
      end
    end
  end

endmodule
