// Egress word packing, run bookkeeping and the done pulse.
module dsl_egress_feeder (
  input  logic         clk,
  input  logic         rst,
  input  logic         hold,
  input  logic         twist_valid,
  input  logic [63:0]  twist_data,
  input  logic [3:0]   cfg_extent4,
  input  logic         run_accepted,
  output logic         fifo_write,
  output logic [127:0] fifo_data,
  input  logic [7:0]   fifo_free_words,
  input  logic [7:0]   fifo_read_pointer,
  output logic         egress_word_written,
  output logic         runs_busy,
  output logic         done
);

  localparam int DONE_SLOTS = 3;

  // PACKING
  // Even beats carry spins 0 and 1, odd beats spins 2 and 3 of the same row.
  logic        odd_beat;
  logic        word_valid;
  logic [63:0] low_half;
  logic [63:0] high_half;

  always_ff @(posedge clk) begin
    if (rst) begin
      odd_beat <= 1'b0;
      word_valid <= 1'b0;
    end else begin
      word_valid <= twist_valid & odd_beat;
      if (twist_valid) begin
        odd_beat <= ~odd_beat;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      low_half <= '0;
      high_half <= '0;
    end else if (twist_valid) begin
      if (odd_beat) begin
        high_half <= twist_data;
      end else begin
        low_half <= twist_data;
      end
    end
  end

  // FIFO WRITE
  assign fifo_write = word_valid & ~hold;
  assign fifo_data = {high_half, low_half};
  assign egress_word_written = fifo_write;

  // The gather stalls the tiles before the FIFO can fill, so a write never meets a full FIFO.
  always_ff @(posedge clk) begin
    if (!rst && fifo_write) begin
      assert (fifo_free_words != 8'd0)
        else $error("egress word written into a full FIFO");
    end
  end

  // RUN LENGTH
  // A run gives six words for each of its V / 2 output sites, 48 words at a volume of 16, doubled by every
  // extent of 4. Only shapes with at most two extents of 4 are legal.
  logic [2:0] long_extents;
  logic [7:0] last_word;

  assign long_extents = 3'(cfg_extent4[0]) + 3'(cfg_extent4[1]) + 3'(cfg_extent4[2]) + 3'(cfg_extent4[3]);

  always_comb begin
    case (long_extents)
      3'd0:    last_word = 8'd47;
      3'd1:    last_word = 8'd95;
      default: last_word = 8'd191;
    endcase
  end

  // RUN COUNT
  logic [7:0] word_count;
  logic       last_word_written;
  logic [1:0] runs_open;

  assign last_word_written = fifo_write && word_count == last_word;

  always_ff @(posedge clk) begin
    if (rst) begin
      word_count <= 8'd0;
    end else if (last_word_written) begin
      word_count <= 8'd0;
    end else if (fifo_write) begin
      word_count <= word_count + 8'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      runs_open <= 2'd0;
    end else if (run_accepted && !last_word_written) begin
      runs_open <= runs_open + 2'd1;
    end else if (!run_accepted && last_word_written) begin
      runs_open <= runs_open - 2'd1;
    end
  end

  assign runs_busy = runs_open != 2'd0;

  // WRITE POSITION
  // Counts the words written, so it equals the FIFO's own write pointer, since both leave reset together.
  logic [7:0] write_position;

  always_ff @(posedge clk) begin
    if (rst) begin
      write_position <= 8'd0;
    end else if (fifo_write) begin
      write_position <= write_position + 8'd1;
    end
  end

  // DONE QUEUE
  // Each slot keeps the write position just past a finished run's last word. Three slots are needed because
  // the FIFO holds 128 words and the shortest run is 48, so the ends of three runs can wait in it together.
  logic [7:0]            end_position [DONE_SLOTS];
  logic [DONE_SLOTS-1:0] end_pending;
  logic [7:0]            words_ahead;
  logic                  head_left;
  logic [DONE_SLOTS-1:0] kept_pending;
  logic [DONE_SLOTS-1:0] push_slot;

  // The run has left once the distance from the read pointer to its end is zero or has wrapped past it. A
  // distance of 128 means that the run's last word is the newest word of a full FIFO.
  assign words_ahead = end_position[0] - fifo_read_pointer;
  assign head_left = end_pending[0] && (words_ahead == 8'd0 || words_ahead > 8'd128);

  assign kept_pending = head_left ? {1'b0, end_pending[DONE_SLOTS-1:1]} : end_pending;
  assign push_slot = last_word_written ? kept_pending ^ {kept_pending[DONE_SLOTS-2:0], 1'b1} : '0;

  always_ff @(posedge clk) begin
    if (rst) begin
      end_pending <= '0;
    end else begin
      end_pending <= kept_pending | push_slot;
    end
  end

  for (genvar slot = 0; slot < DONE_SLOTS; slot++) begin : g_slot
    logic [7:0] kept_position;

    if (slot < DONE_SLOTS - 1) begin : g_shift
      assign kept_position = head_left ? end_position[slot + 1] : end_position[slot];
    end else begin : g_last
      assign kept_position = end_position[slot];
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        end_position[slot] <= 8'd0;
      end else if (push_slot[slot]) begin
        end_position[slot] <= write_position + 8'd1;
      end else begin
        end_position[slot] <= kept_position;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      done <= 1'b0;
    end else begin
      done <= head_left;
    end
  end

endmodule
