module case_top (a, y);
  input a;
  output y;
  wire n1;
  BUFx2_ASAP7_75t_R _1_ (.A(a), .Y(n1));
  BUFx2_ASAP7_75t_R _2_ (.A(n1), .Y(y));
endmodule
