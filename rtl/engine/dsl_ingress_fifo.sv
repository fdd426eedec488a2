// Ingress FIFO of 128 words of 256 bits from the fabric clock to the core clock
module dsl_ingress_fifo (
  input  logic         clk_fab,
  input  logic         fab_rst,
  input  logic         fab_open,
  input  logic         in_valid,
  input  logic         in_first,
  input  logic [255:0] in_data,
  output logic         in_ready,
  input  logic         clk_core,
  input  logic         core_rst,
  input  logic         core_hold,
  output logic         rd_valid,
  output logic [255:0] rd_data,
  input  logic         rd_ready
);

  logic [7:0]   write_pointer;
  logic [7:0]   write_gray;
  logic [7:0]   write_gray_core;
  logic [7:0]   read_pointer;
  logic [7:0]   read_gray;
  logic [7:0]   read_gray_fab;
  logic         push;
  logic         issue;
  logic [255:0] memory_data;

  // FABRIC SIDE
  // An accepted beat that is pushed waits one cycle in the stage, and the register files are
  // written from the stage in the next cycle, so their write enable, address and data all come
  // from registers. Fullness counts the staged beat through the accepted count; the write pointer,
  // and the Gray pointer that the core side samples, move only with the write.
  logic         full;
  logic         aligned;       // a first beat was taken since the reset
  logic         accept;
  logic [7:0]   accepted;      // beats pushed: words written plus the staged beat
  logic [7:0]   accepted_gray;
  logic [7:0]   accepted_next;
  logic [7:0]   accepted_gray_next;
  logic [7:0]   full_gray;
  logic         stage_valid;   // the stage holds a beat, written into the register files this cycle
  logic [255:0] stage_data;
  logic [7:0]   write_pointer_next;

  assign in_ready = fab_open && !full;
  assign accept = in_valid && in_ready;
  assign push = accept && (aligned || in_first);

  assign accepted_next = accepted + 8'd1;
  assign accepted_gray_next = accepted_next ^ (accepted_next >> 1);
  assign full_gray = read_gray_fab ^ 8'b1100_0000;
  assign write_pointer_next = write_pointer + 8'd1;

  always_ff @(posedge clk_fab) begin
    if (fab_rst) begin
      accepted <= '0;
      accepted_gray <= '0;
      full <= 1'b0;
      aligned <= 1'b0;
      stage_valid <= 1'b0;
      write_pointer <= '0;
      write_gray <= '0;
    end else begin
      if (push) begin
        accepted <= accepted_next;
        accepted_gray <= accepted_gray_next;
        full <= (accepted_gray_next == full_gray);
      end else begin
        full <= (accepted_gray == full_gray);
      end
      if (accept && in_first) begin
        aligned <= 1'b1;
      end
      stage_valid <= push;
      if (stage_valid) begin
        write_pointer <= write_pointer_next;
        write_gray <= write_pointer_next ^ (write_pointer_next >> 1);
      end
    end
  end

  // The stage's data has no reset: only a valid beat is ever written. Its clock is gated by the
  // push, one gate for each 16 bits, small enough for a gate to drive its flops with no buffer
  // below it. The layout ties the gates' test pins to scan enable.
  for (genvar slice = 0; slice < 16; slice++) begin : g_stage
    logic clk_slice;

    dsl_clock_gate u_gate (
      .clk         (clk_fab),
      .enable      (push),
      .test_enable (1'b0),
      .gated_clk   (clk_slice)
    );

    always_ff @(posedge clk_slice) begin
      stage_data[16*slice +: 16] <= in_data[16*slice +: 16];
    end
  end

  dsl_sync #(
    .WIDTH (8)
  ) u_read_gray_sync (
    .clk (clk_fab),
    .rst (fab_rst),
    .d   (read_gray),
    .q   (read_gray_fab)
  );

  // REGISTER FILES
  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    dsl_regfile_128x64 u_regfile (
      .write_clk     (clk_fab),
      .write_enable  (stage_valid),
      .write_address (write_pointer[6:0]),
      .write_data    (stage_data[64*lane +: 64]),
      .write_mask    ({64{1'b1}}),
      .read_clk      (clk_core),
      .read_enable   (issue),
      .read_address  (read_pointer[6:0]),
      .read_data     (memory_data[64*lane +: 64])
    );
  end

  // CORE SIDE POINTER
  logic       empty;
  logic       pop;
  logic [1:0] reserved;      // words in the slots or being read
  logic [7:0] read_pointer_next;

  assign empty = (read_gray == write_gray_core);
  assign issue = !empty && !core_hold && (reserved != 2'd2 || pop);
  assign read_pointer_next = read_pointer + 8'd1;

  always_ff @(posedge clk_core) begin
    if (core_rst) begin
      read_pointer <= '0;
      read_gray <= '0;
      reserved <= '0;
    end else begin
      if (issue) begin
        read_pointer <= read_pointer_next;
        read_gray <= read_pointer_next ^ (read_pointer_next >> 1);
      end
      reserved <= reserved + 2'(issue) - 2'(pop);
    end
  end

  dsl_sync #(
    .WIDTH (8)
  ) u_write_gray_sync (
    .clk (clk_core),
    .rst (core_rst),
    .d   (write_gray),
    .q   (write_gray_core)
  );

  // OUTPUT SLOTS
  // The register file output is valid only in the cycle after a read, so every word read is caught in one of two
  // slots. Two slots keep one word a cycle flowing although the read is issued a cycle before the slot frees.
  logic         fetched;       // read_data holds the word read in the last cycle
  logic [255:0] slot_data [0:1];
  logic [1:0]   slot_valid;
  logic         head;
  logic         tail;

  assign rd_valid = slot_valid[head] && !core_hold;
  assign rd_data = slot_data[head];
  assign pop = rd_valid && rd_ready;

  always_ff @(posedge clk_core) begin
    if (core_rst) begin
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
