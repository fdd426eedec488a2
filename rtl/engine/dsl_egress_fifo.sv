// Egress FIFO of 128 words of 128 bits from the core clock to the fabric clock
module dsl_egress_fifo (
  input  logic         clk_core,
  input  logic         core_rst,
  input  logic         core_hold,
  input  logic         wr_valid,
  input  logic [127:0] wr_data,
  output logic [7:0]   free_words,
  output logic [7:0]   read_pointer,
  input  logic         clk_fab,
  input  logic         fab_rst,
  input  logic         fab_open,
  output logic         out_valid,
  output logic [127:0] out_data,
  input  logic         out_ready
);

  logic [7:0]   write_pointer;
  logic [7:0]   write_gray;
  logic [7:0]   write_gray_fab;
  logic [7:0]   fetch_pointer;
  logic [7:0]   sent_gray;
  logic [7:0]   sent_gray_core;
  logic         push;
  logic         issue;
  logic [127:0] memory_data;

  // CORE SIDE
  logic [7:0] write_pointer_next;
  logic [7:0] sent_pointer_core;
  logic [7:0] free_now;

  assign push = wr_valid && !core_hold;
  assign write_pointer_next = write_pointer + 8'd1;
  assign free_now = read_pointer - write_pointer + 8'd128;

  always_comb begin
    for (int position = 0; position < 8; position++) begin
      sent_pointer_core[position] = ^(sent_gray_core >> position);
    end
  end

  // free_words uses the read pointer of the last cycle, so it can only be low, never high.
  always_ff @(posedge clk_core) begin
    if (core_rst) begin
      write_pointer <= '0;
      write_gray <= '0;
      read_pointer <= '0;
      free_words <= 8'd128;
    end else begin
      if (push) begin
        write_pointer <= write_pointer_next;
        write_gray <= write_pointer_next ^ (write_pointer_next >> 1);
        free_words <= free_now - 8'd1;
      end else begin
        free_words <= free_now;
      end
      read_pointer <= sent_pointer_core;
    end
  end

  dsl_sync #(
    .WIDTH (8)
  ) u_sent_gray_sync (
    .clk (clk_core),
    .rst (core_rst),
    .d   (sent_gray),
    .q   (sent_gray_core)
  );

  // WRITE CHECKS
  no_write_when_full : assert property (@(posedge clk_core) disable iff (core_rst) wr_valid |-> free_words != 8'd0);
  no_write_in_hold : assert property (@(posedge clk_core) disable iff (core_rst) wr_valid |-> !core_hold);

  // REGISTER FILES
  for (genvar lane = 0; lane < 2; lane++) begin : g_lane
    dsl_regfile_128x64 u_regfile (
      .write_clk     (clk_core),
      .write_enable  (push),
      .write_address (write_pointer[6:0]),
      .write_data    (wr_data[64*lane +: 64]),
      .write_mask    ({64{1'b1}}),
      .read_clk      (clk_fab),
      .read_enable   (issue),
      .read_address  (fetch_pointer[6:0]),
      .read_data     (memory_data[64*lane +: 64])
    );
  end

  // FABRIC SIDE POINTERS
  // fetch_pointer addresses the register files, and sent_pointer counts the words taken at the port. Only the
  // latter crosses to the core, so a word leaves the count of used words only when it has left the engine.
  logic [7:0] fetch_gray;
  logic [7:0] fetch_pointer_next;
  logic [7:0] sent_pointer;
  logic [7:0] sent_pointer_next;
  logic       empty;
  logic       pop;
  logic [1:0] reserved;      // words in the slots or being read

  assign empty = (fetch_gray == write_gray_fab);
  assign issue = !empty && fab_open && (reserved != 2'd2 || pop);
  assign fetch_pointer_next = fetch_pointer + 8'd1;
  assign sent_pointer_next = sent_pointer + 8'd1;

  always_ff @(posedge clk_fab) begin
    if (fab_rst) begin
      fetch_pointer <= '0;
      fetch_gray <= '0;
      sent_pointer <= '0;
      sent_gray <= '0;
      reserved <= '0;
    end else begin
      if (issue) begin
        fetch_pointer <= fetch_pointer_next;
        fetch_gray <= fetch_pointer_next ^ (fetch_pointer_next >> 1);
      end
      if (pop) begin
        sent_pointer <= sent_pointer_next;
        sent_gray <= sent_pointer_next ^ (sent_pointer_next >> 1);
      end
      reserved <= reserved + 2'(issue) - 2'(pop);
    end
  end

  dsl_sync #(
    .WIDTH (8)
  ) u_write_gray_sync (
    .clk (clk_fab),
    .rst (fab_rst),
    .d   (write_gray),
    .q   (write_gray_fab)
  );

  // OUTPUT SLOTS
  // The register file output is valid only in the cycle after a read, so every word read is caught in one of two
  // slots. Two slots keep one word a cycle flowing although the read is issued a cycle before the slot frees.
  logic         fetched;       // read_data holds the word read in the last cycle
  logic [127:0] slot_data [0:1];
  logic [1:0]   slot_valid;
  logic         head;
  logic         tail;

  assign out_valid = slot_valid[head] && fab_open;
  assign out_data = slot_data[head];
  assign pop = out_valid && out_ready;

  always_ff @(posedge clk_fab) begin
    if (fab_rst) begin
      fetched <= 1'b0;
      slot_data[0] <= '0;
      slot_data[1] <= '0;
      slot_valid <= '0;
      head <= 1'b0;
      tail <= 1'b0;
    end else begin
      fetched <= issue;
      if (fetched) begin
        slot_data[tail] <= memory_data;
        tail <= !tail;
      end
      for (int slot = 0; slot < 2; slot++) begin
        if (fetched && tail == slot[0]) begin
          slot_valid[slot] <= 1'b1;
        end else if (pop && head == slot[0]) begin
          slot_valid[slot] <= 1'b0;
        end
      end
      if (pop) begin
        head <= !head;
      end
    end
  end

endmodule
