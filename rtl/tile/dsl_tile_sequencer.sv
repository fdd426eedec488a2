// Slot schedule, pipeline tags, result emission and clock gates of the tile.
module dsl_tile_sequencer #(
  parameter int MULTIPLIERS = dsl_pkg::MULTIPLIERS
) (
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          stall,
  input  logic                          scan_en,
  input  logic                          site_start,

  output logic                          clk_pipe,
  output logic                          clk_row,
  output logic                          clk_half,
  output logic                          clk_link,
  output logic                          clk_product,
  output logic                          clk_chain,
  output logic [12/MULTIPLIERS-1:0]     clk_store,
  output logic                          clk_result,

  output logic [5:0]                    row_pointer,       // ring row read at the next row strobe
  output logic                          half_load,
  output logic [2:0]                    group_pointer,     // link group read at the next group strobe
  output logic                          link_load,
  output logic [6/MULTIPLIERS-1:0]      cycle,             // cycle within the row, one-hot
  output logic [2*MULTIPLIERS-1:0]      operand_high,      // copies of cycle[1], one for each lane half
  output logic                          product_first,     // product belongs to color 0
  output logic                          emit_start,
  output logic [5:0]                    emit_row,
  output logic                          emit_odd,
  output logic                          res_valid
);

  localparam int ROW_CYCLES = 6 / MULTIPLIERS;
  localparam int STORE_GROUPS = 2 * ROW_CYCLES;

  logic                    active;
  logic [2:0]              row;
  logic                    last_cycle;
  logic                    start;
  logic                    row_strobe;
  logic                    group_strobe;
  logic                    link_turn;
  logic                    product_valid;
  logic [STORE_GROUPS-1:0] product_store;
  logic [STORE_GROUPS-1:0] store_write;
  logic [STORE_GROUPS-1:0] final_group;
  logic                    emit_active;
  logic                    emit_last;
  logic                    reset;

  assign reset = !rst_n;

  // SITE START
  // site_start has no input register: the hub's copy of the schedule takes the enabled edge at
  // which the port is high as the first edge of the slot, and holds the port through stalls.
  assign last_cycle = row == 3'd5 && cycle[ROW_CYCLES-1];
  assign start = site_start && (!active || last_cycle);

  // SLOT COUNTER
  always_ff @(posedge clk_pipe) begin
    if (!rst_n) begin
      active <= 1'b0;
      row <= 3'd0;
      cycle <= ROW_CYCLES'(1);
    end else if (start) begin
      active <= 1'b1;
      row <= 3'd0;
      cycle <= ROW_CYCLES'(1);
    end else if (active) begin
      cycle <= {cycle[ROW_CYCLES-2:0], cycle[ROW_CYCLES-1]};
      if (cycle[ROW_CYCLES-1])
        row <= row + 3'd1;
      if (last_cycle)
        active <= 1'b0;
    end
  end

  // OPERAND SELECTS
  // The lanes select their link operand by cycle[1]. Each lane half has a copy of it, so that
  // the select does not wait on a buffer tree across all lanes ahead of the multiply.
  always_ff @(posedge clk_pipe) begin
    if (!rst_n || start) begin
      operand_high <= '0;
    end else if (active) begin
      operand_high <= {2 * MULTIPLIERS{cycle[0]}};
    end
  end

  // READ STROBES
  assign row_strobe = start || (active && cycle[ROW_CYCLES-1] && row != 3'd5);
  assign group_strobe = start || (active && cycle[ROW_CYCLES-1] && row[0] && row != 3'd5);

  always_ff @(posedge clk_row) begin
    if (!rst_n)
      row_pointer <= 6'b000001;
    else
      row_pointer <= {row_pointer[4:0], row_pointer[5]};
  end

  always_ff @(posedge clk_pipe) begin
    if (!rst_n)
      group_pointer <= 3'b001;
    else if (group_strobe)
      group_pointer <= {group_pointer[1:0], group_pointer[2]};
  end

  // OPERAND TURNS
  // The registers that turn between reads take a new row or group at every edge that may be a
  // read, whether or not a site starts there, so that site_start drives no data select.
  assign half_load = !active || cycle[ROW_CYCLES-1];
  assign link_load = !active || (cycle[ROW_CYCLES-1] && row[0]);

  // With one or two lanes the link register turns when the color of the next cycle differs.
  if (MULTIPLIERS == 1) begin : link_pairs
    assign link_turn = active && (cycle[1] || cycle[3] || cycle[5]);
  end else if (MULTIPLIERS == 2) begin : link_every
    assign link_turn = active;
  end else begin : link_hold
    assign link_turn = 1'b0;
  end

  // PIPELINE TAGS
  // Rows 4 and 5 (color 2) complete the sums. Store group f * R + q takes the sums of flavor f
  // that complete in row cycle q.
  always_comb begin
    final_group = '0;
    for (int q = 0; q < ROW_CYCLES; q++) begin
      final_group[row[0] * ROW_CYCLES + q] = active && row[2] && cycle[q];
    end
  end

  always_ff @(posedge clk_pipe) begin
    if (!rst_n) begin
      product_valid <= 1'b0;
      product_store <= '0;
      store_write <= '0;
    end else begin
      product_valid <= active;
      product_store <= final_group;
      store_write <= product_store;
    end
  end

  always_ff @(posedge clk_pipe) begin
    product_first <= row[2:1] == 2'd0;
  end

  // RESULT EMISSION
  // Beat b of a site is loaded into res_data at slot edge E(P + b).
  assign emit_start = active && row == 3'd5 && cycle[ROW_CYCLES-2];
  assign emit_last = emit_row[5] && emit_odd;

  always_ff @(posedge clk_pipe) begin
    if (!rst_n) begin
      emit_active <= 1'b0;
      emit_row <= 6'b000001;
      emit_odd <= 1'b0;
    end else if (emit_start) begin
      emit_active <= 1'b1;
      emit_row <= 6'b000001;
      emit_odd <= 1'b0;
    end else if (emit_active) begin
      emit_odd <= !emit_odd;
      if (emit_odd)
        emit_row <= {emit_row[4:0], emit_row[5]};
      if (emit_last)
        emit_active <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      res_valid <= 1'b0;
    else
      res_valid <= emit_active && !stall;
  end

  // CLOCK GATES
  // Reset forces every enable on, so that registers behind a closed gate see it.
  dsl_clock_gate u_gate_pipe (
    .clk         (clk),
    .enable      (reset || !stall),
    .test_enable (scan_en),
    .gated_clk   (clk_pipe)
  );

  dsl_clock_gate u_gate_row (
    .clk         (clk),
    .enable      (reset || (!stall && row_strobe)),
    .test_enable (scan_en),
    .gated_clk   (clk_row)
  );

  // With an odd lane count the half-spinor register also swaps within a row.
  if (MULTIPLIERS % 2 == 1) begin : half_gate
    logic half_turn;

    assign half_turn = active && !cycle[ROW_CYCLES-1];

    dsl_clock_gate u_gate_half (
      .clk         (clk),
      .enable      (reset || (!stall && (row_strobe || half_turn))),
      .test_enable (scan_en),
      .gated_clk   (clk_half)
    );
  end else begin : half_row
    assign clk_half = clk_row;
  end

  dsl_clock_gate u_gate_link (
    .clk         (clk),
    .enable      (reset || (!stall && (group_strobe || link_turn))),
    .test_enable (scan_en),
    .gated_clk   (clk_link)
  );

  dsl_clock_gate u_gate_product (
    .clk         (clk),
    .enable      (reset || (!stall && active)),
    .test_enable (scan_en),
    .gated_clk   (clk_product)
  );

  dsl_clock_gate u_gate_chain (
    .clk         (clk),
    .enable      (reset || (!stall && product_valid)),
    .test_enable (scan_en),
    .gated_clk   (clk_chain)
  );

  for (genvar g = 0; g < STORE_GROUPS; g++) begin : store_gate
    dsl_clock_gate u_gate_store (
      .clk         (clk),
      .enable      (reset || (!stall && store_write[g])),
      .test_enable (scan_en),
      .gated_clk   (clk_store[g])
    );
  end

  dsl_clock_gate u_gate_result (
    .clk         (clk),
    .enable      (reset || (!stall && emit_active)),
    .test_enable (scan_en),
    .gated_clk   (clk_result)
  );

  // CHECKS
  // A register may start random in simulation, and so may the hub's and the tile's reset registers
  // ahead of rst_n, so a low rst_n is taken as the hub's reset only from the third edge on. The
  // checks start once the unit has seen such a reset. Synthesis drops these two registers, which
  // load nothing but the assertions.
  logic [1:0] check_edges = 2'd0;
  logic       check_armed = 1'b0;

  always_ff @(posedge clk) begin
    if (check_edges != 2'd2)
      check_edges <= check_edges + 2'd1;
    else if (!rst_n)
      check_armed <= 1'b1;
  end

  site_start_in_slot: assert property (@(posedge clk) disable iff (!rst_n || !check_armed)
    !stall && site_start && active |-> last_cycle);

  beat_once: assert property (@(posedge clk) disable iff (!rst_n || !check_armed)
    res_valid |-> $past(!stall && emit_active));

  beat_advances: assert property (@(posedge clk) disable iff (!rst_n || !check_armed)
    res_valid && $past(res_valid) |-> {emit_row, emit_odd} != $past({emit_row, emit_odd}));

endmodule
