// Stage clock gate checker of the ingress FIFO testbench, bound to every clock gate wrapper.

// The push alone enables the stage's gates, and the register files write the pushed beat from the
// stage in the next cycle. A gate's enable at the cell's pin must therefore be high in exactly the
// cycles before those in which the write enable is high, or the stage flops are clocked with no beat
// to take. A fabric reset clears the stage, so the edge that it acts at is not judged.
module dsl_ingress_fifo_gates (
  input  logic clk,
  input  logic cell_enable
);

  import dsl_ingress_fifo_bench_pkg::*;

  string        place;
  logic         previous_enable;
  bit           previous_cleared = 1'b1;

  initial begin
    place = $sformatf("%m");
    gates++;
  end

  always @(posedge clk) begin
    if (judging && !previous_cleared && previous_enable !== logic'(stage_busy)) begin
      gate_errors++;
      if (gate_errors <= 30)
        $display("ERROR at %0.3f ns: %s: stage clock gate enable %b in a cycle that %s", $realtime, place,
                 previous_enable, stage_busy ? "pushed a beat" : "pushed no beat");
    end
    previous_enable = cell_enable;
    previous_cleared = fab_reset;
  end

endmodule

bind dsl_clock_gate dsl_ingress_fifo_gates u_gates (.clk (clk), .cell_enable (u_cell.ENA));
