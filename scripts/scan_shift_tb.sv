// Shifts a random stream through every scan chain of the tile netlist and finds where it comes out.
`timescale 1ns/1ps

module scan_shift_tb;

  localparam int  CHAINS = 2;
  localparam int  FLOPS  = `SCAN_FLOPS;       // scan flops in the netlist
  localparam int  MARGIN = 256;               // stream bits compared beyond the longest chain
  localparam int  CYCLES = FLOPS + MARGIN;
  localparam real PERIOD = 10.0;              // shift clock, ns

  logic              clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;
  logic [95:0]       res_data;
  logic              res_valid;
  logic              sent [CHAINS][CYCLES];
  logic              seen [CHAINS][CYCLES];
  int                length [CHAINS];
  int                total;

  dsl_tile dut (
    .clk        (clk),
    .rst_n      (1'b0),
    .cfg_dir    (3'd0),
    .site_start (1'b0),
    .stall      (1'b0),
    .spin_valid (1'b0),
    .spin_beat  (4'd0),
    .spin_phase (2'd0),
    .spin_data  (64'd0),
    .link_valid (1'b0),
    .link_beat  (4'd0),
    .link_data  (32'd0),
    .res_valid  (res_valid),
    .res_data   (res_data),
    .scan_en    (1'b1),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  always #(PERIOD / 2) clk = ~clk;

  // A chain of n stages gives back bit t - n at cycle t, inverted when n is odd, since every SDFH
  // stage inverts. The length is the one n at which the whole stream after it matches.
  function automatic int chain_length(int chain);
    for (int stages = 1; stages <= FLOPS; stages++) begin
      bit match = 1'b1;
      for (int cycle = stages; cycle < CYCLES && match; cycle++) begin
        match = seen[chain][cycle] === (sent[chain][cycle - stages] ^ stages[0]);
      end
      if (match) return stages;
    end
    return 0;
  endfunction

  // SHIFT
  // Each output is sampled on the falling edge, before the next input bit is driven.
  initial begin
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        seen[chain][cycle] = scan_out[chain];
        sent[chain][cycle] = 1'($urandom);
        scan_in[chain] <= sent[chain][cycle];
      end
    end

    // CHECK
    total = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      length[chain] = chain_length(chain);
      if (length[chain] == 0) begin
        $error("scan shift: chain %0d gives no copy of its input within %0d stages", chain, FLOPS);
      end else begin
        $display("scan shift: chain %0d has %0d stages and %s its input", chain, length[chain],
                 length[chain] % 2 ? "inverts" : "keeps");
      end
      total += length[chain];
    end
    if (total != FLOPS) begin
      $fatal(1, "SCAN SHIFT FAIL: the chains hold %0d stages, the netlist %0d scan flops", total, FLOPS);
    end
    $display("SCAN SHIFT PASS: %0d chains, %0d scan flops", CHAINS, FLOPS);
    $finish;
  end

endmodule
