module select_block (clk, a, b, s, y);
  input clk;
  input a;
  input b;
  input s;
  output y;
  wire selected;
  wire y_n;

  MUX2x1_ASAP7_75t_R select_mux (.A(a), .B(b), .S(s), .Y(selected));
  DFFHQNx1_ASAP7_75t_R y_flop (.CLK(clk), .D(selected), .QN(y_n));
  INVx1_ASAP7_75t_R y_inverter (.A(y_n), .Y(y));
endmodule
