// Shifts a random stream through every scan chain of a final netlist and checks what comes out.
`timescale 1ns/1ps

module scan_shift_tb;

  import scan_shift_chains::*;

  localparam int  MARGIN = 256;               // stream bits compared beyond the longest chain
  localparam int  CYCLES = LONGEST + MARGIN;
  localparam real PERIOD = 10.0;              // shift clock, ns

  logic              clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;
  logic              sent [CHAINS][CYCLES];
  logic              seen [CHAINS][CYCLES];
  string             broken;

  // DEVICE
  // Every clock takes the shift clock, scan_en stays high and the resets stay released.
`ifdef SCAN_SHIFT_DSL_ENGINE
  dsl_engine dut (
    .clk_core   (clk),
    .clk_fab    (clk),
    .rst_core_n (1'b1),
    .rst_fab_n  (1'b1),
    .in_valid   (1'b0),
    .in_first   (1'b0),
    .in_data    (256'd0),
    .in_ready   (),
    .out_ready  (1'b0),
    .out_valid  (),
    .out_data   (),
    .done       (),
    .scan_en    (1'b1),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );
`else
  dsl_tile dut (
    .clk        (clk),
    .rst_n      (1'b1),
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
    .res_valid  (),
    .res_data   (),
    .scan_en    (1'b1),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );
`endif

  always #(PERIOD / 2) clk = ~clk;

  // A chain of n stages gives back bit t - n at cycle t, inverted when it inverts. The first n
  // outputs are the flops' unknown start state and are not compared.
  function automatic int first_mismatch(int chain, int stages, bit inverts);
    for (int cycle = stages; cycle < CYCLES; cycle++) begin
      if (seen[chain][cycle] !== (sent[chain][cycle - stages] ^ inverts)) return cycle;
    end
    return -1;
  endfunction

  // On a broken chain, the length and polarity that the stream does show, if any.
  function automatic string what_arrives(int chain);
    for (int stages = 1; stages <= LONGEST; stages++) begin
      for (int inverts = 0; inverts < 2; inverts++) begin
        if (first_mismatch(chain, stages, inverts[0]) < 0) begin
          return $sformatf("the stream arrives after %0d stages and %s", stages, inverts ? "inverted" : "kept");
        end
      end
    end
    return $sformatf("no copy of the stream arrives within %0d stages", LONGEST);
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
    broken = "";
    for (int chain = 0; chain < CHAINS; chain++) begin
      automatic int cycle = first_mismatch(chain, LENGTH[chain], INVERTS[chain]);
      if (cycle < 0) begin
        $display("scan shift: chain %0d passes, %0d stages, %s its input", chain, LENGTH[chain],
                 INVERTS[chain] ? "inverts" : "keeps");
      end else begin
        $display("scan shift: chain %0d is broken: expected %0d stages that %s the input, first wrong bit at cycle %0d (%b), %s",
                 chain, LENGTH[chain], INVERTS[chain] ? "invert" : "keep", cycle, seen[chain][cycle],
                 what_arrives(chain));
        broken = {broken, $sformatf(" %0d", chain)};
      end
    end
    if (broken != "") begin
      $display("SCAN SHIFT FAIL: broken chains%s", broken);
      $fatal(1, "scan shift failed");
    end
    $display("SCAN SHIFT PASS: %0d chains, %0d scan flops (%0d spare, shifted like the rest), %0d shift cycles",
             CHAINS, FLOPS, SPARE_FLOPS, CYCLES);
    $finish;
  end

endmodule
