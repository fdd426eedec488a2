module vt_unreadable (a, y);
  input a;
  output y;
  wire n1;
  INVx2_ASAP7_75t_SL (.A(a), .Y(n1));
  BUFx2_ASAP7_75t_L u_buffer (.A(n1), .Y(y));
endmodule
