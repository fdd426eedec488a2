module lane (a, b, y);
  input a;
  input b;
  output y;
  wire n1;
  NAND2xp5_ASAP7_75t_SL u_nand (.A(a), .B(b), .Y(n1));
  INVx2_ASAP7_75t_SL u_invert (.A(n1), .Y(y));
  FILLER_ASAP7_75t_L u_fill ();
endmodule

module vt_heavy (a, b, c, y0, y1, z);
  input a;
  input b;
  input c;
  output y0;
  output y1;
  output z;
  wire n2;
  lane u_lane_0 (.a(a), .b(b), .y(y0));
  lane u_lane_1 (.a(b), .b(c), .y(y1));
  AND2x2_ASAP7_75t_L u_and (.A(a), .B(c), .Y(n2));
  BUFx2_ASAP7_75t_R u_buffer (.A(n2), .Y(z));
  TAPCELL_ASAP7_75t_L u_tap ();
  DECAPx2_ASAP7_75t_L u_decap ();
  fakeregfile_128x64 u_fifo ();
endmodule
