// Checkers of the ingress FIFO testbench in the wrapper of one 128-row register file macro.
bind dsl_regfile_128x64 dsl_ingress_fifo_rows u_rows (.*, .macro_read_enable (u_macro.ren_in),
  .gate_read_enable (u_read_gate.ENA));

bind dsl_regfile_128x64 dsl_ingress_fifo_data u_data (.*);
