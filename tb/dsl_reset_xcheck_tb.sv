// Four-state check that no control output of the engine is unknown once a reset has acted.
module dsl_reset_xcheck_tb;
  timeunit 1ns;
  timeprecision 1ps;

  // PORTS
  logic         clk_core = 1'b0;
  logic         clk_fab = 1'b0;
  logic         rst_core_n = 1'b0;
  logic         rst_fab_n = 1'b0;
  logic         in_valid = 1'b0;
  logic         in_first = 1'b0;
  logic [255:0] in_data = 'x;
  logic         in_ready;
  logic         out_valid;
  logic [127:0] out_data;
  logic         out_ready = 1'b1;
  logic         done;
  logic         scan_en = 1'b0;
  logic [19:0]  scan_in = '0;
  logic [19:0]  scan_out;

  dsl_engine dut (
    .clk_core   (clk_core),
    .clk_fab    (clk_fab),
    .rst_core_n (rst_core_n),
    .rst_fab_n  (rst_fab_n),
    .in_valid   (in_valid),
    .in_first   (in_first),
    .in_data    (in_data),
    .in_ready   (in_ready),
    .out_valid  (out_valid),
    .out_data   (out_data),
    .out_ready  (out_ready),
    .done       (done),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  real core_period = 0.889;
  real fab_period = 1.333;
  real reset_length;
  int  errors = 0;
  int  dones = 0;
  bit  fab_checked = 1'b0;    // in_ready and out_valid must be known
  bit  core_checked = 1'b0;   // done must be known

  // CLOCKS
  initial begin
    void'($value$plusargs("period_ns=%f", core_period));
    forever begin
      #(core_period - $floor(core_period * 500.0) / 1000.0) clk_core = 1'b1;
      #($floor(core_period * 500.0) / 1000.0) clk_core = 1'b0;
    end
  end

  initial begin
    #(0.217);
    forever begin
      clk_fab = 1'b1;
      #(0.666);
      clk_fab = 1'b0;
      #(0.667);
    end
  end

  // CHECKS
  always @(posedge clk_fab)
    if (fab_checked) begin
      if ($isunknown(in_ready)) begin
        errors++;
        $error("in_ready is unknown at %0.3f ns", $realtime);
      end
      if ($isunknown(out_valid)) begin
        errors++;
        $error("out_valid is unknown at %0.3f ns", $realtime);
      end
    end

  always @(posedge clk_core)
    if (core_checked) begin
      if ($isunknown(done)) begin
        errors++;
        $error("done is unknown at %0.3f ns", $realtime);
      end
      if (done === 1'b1)
        dones++;
    end

  // INGRESS
  task automatic send(logic [255:0] data, bit first);
    @(posedge clk_fab);
    in_valid <= 1'b1;
    in_first <= first;
    in_data <= data;
    do
      @(posedge clk_fab);
    while (in_ready !== 1'b1);
    in_valid <= 1'b0;
    in_first <= 1'b0;
    in_data <= 'x;
  endtask

  task automatic reset_both();
    rst_core_n = 1'b0;
    rst_fab_n = 1'b0;
    #(reset_length);
    rst_core_n = 1'b1;
    rst_fab_n = 1'b1;
  endtask

  // The run reads banks that were never written, so its words are unknown and its control is not.
  task automatic run_once(bit long_done);
    logic [255:0] header;
    int earlier;
    header = '0;
    header[3:0] = 4'd1;
    for (int i = 0; i < 8; i++)
      header[3 * i + 4 +: 3] = 3'(i);
    header[63:60] = 4'd2;
    header[69] = long_done;
    send(header, 1'b1);
    header = '0;
    header[3:0] = 4'd4;
    earlier = dones;
    send(header, 1'b1);
    for (int k = 0; k < 4000 && dones == earlier; k++)
      @(posedge clk_core);
    repeat (4) @(posedge clk_core);
    if (dones != earlier + (long_done ? 2 : 1)) begin
      errors++;
      $error("the run gave %0d cycles of done, with long_done %0d", dones - earlier, long_done);
    end
  endtask

  initial begin
    void'($value$plusargs("period_ns=%f", core_period));
    #(0.05);
    $display("at start: in_ready %b, out_valid %b, done %b", in_ready, out_valid, done);
    reset_length = 4.0 * (core_period > fab_period ? core_period : fab_period) + 0.001;

    // from an unknown state, both resets at their minimum length
    fork
      reset_both();
      begin
        repeat (4) @(posedge clk_fab);
        fab_checked = 1'b1;
      end
    join
    repeat (12) @(posedge clk_core);
    core_checked = 1'b1;
    repeat (100) @(posedge clk_core);

    run_once(1'b0);
    repeat (50) @(posedge clk_core);

    // each reset alone
    rst_core_n = 1'b0;
    #(reset_length);
    rst_core_n = 1'b1;
    repeat (100) @(posedge clk_core);
    rst_fab_n = 1'b0;
    #(reset_length);
    rst_fab_n = 1'b1;
    repeat (100) @(posedge clk_core);
    run_once(1'b1);

    $display("%0d cycles of done, %0.1f ns", dones, $realtime);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL (%0d errors)", errors);
    $finish;
  end

  initial begin
    #(20000.0);
    $error("watchdog: the check did not finish");
    $display("BENCH FAIL");
    $finish;
  end

endmodule
