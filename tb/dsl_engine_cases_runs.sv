// Run checker of the engine cases testbench, bound to the gather.

// The walker takes a run when run_valid and run_ready are both high at an edge. No run may start
// while the core is held, which it is from the first cycle of a reset request until both sides
// have left reset.
module dsl_engine_cases_runs (
  input  logic clk,
  input  logic hold,
  input  logic run_valid,
  input  logic run_ready
);

  import dsl_engine_cases_bench_pkg::*;

  string place;

  initial begin
    run_checkers++;
    place = $sformatf("%m");
  end

  always @(posedge clk)
    if (judging && hold !== 1'b0 && run_valid !== 1'b0 && run_ready !== 1'b0) begin
      held_runs++;
      if (held_runs <= 30)
        $display("ERROR at %0.3f ns: %s: the gather took a run while the core was held", $realtime, place);
    end

endmodule

bind dsl_gather dsl_engine_cases_runs u_runs (.*);
