// Checkers of the ingress FIFO testbench in the wrapper of two 64-row register file halves.

// The row checker judges the read enable at the wrapper's port here, and the half checkers judge
// each half's macro enable and clock gate against it.
bind dsl_regfile_128x64 dsl_ingress_fifo_rows u_rows (.*, .macro_read_enable (read_enable),
  .gate_read_enable (read_enable));

bind dsl_regfile_128x64 dsl_ingress_fifo_data u_data (.*);

bind fakeregfile_64x64 dsl_ingress_fifo_half u_half (.*,
  .write_clk     (dsl_regfile_128x64.write_clk),
  .write_enable  (dsl_regfile_128x64.write_enable),
  .write_address (dsl_regfile_128x64.write_address),
  .write_data    (dsl_regfile_128x64.write_data),
  .write_mask    (dsl_regfile_128x64.write_mask),
  .read_clk      (dsl_regfile_128x64.read_clk),
  .read_enable   (dsl_regfile_128x64.read_enable),
  .read_address  (dsl_regfile_128x64.read_address));
