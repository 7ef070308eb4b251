module parity_block (clk, a, b, c, y);
  input clk;
  input a;
  input b;
  input c;
  output y;
  wire a_buffered;
  wire b_buffered;
  wire ab;
  wire abc;
  wire next_state;
  wire carry;
  wire carry_n;
  wire state_n;
  wire state;

  BUFx2_ASAP7_75t_SL a_buffer (.A(a), .Y(a_buffered));
  BUFx2_ASAP7_75t_SL b_buffer (.A(b), .Y(b_buffered));
  XOR2x2_ASAP7_75t_SL ab_xor (.A(a_buffered), .B(b_buffered), .Y(ab));
  XOR2x2_ASAP7_75t_SL abc_xor (.A(ab), .B(c), .Y(abc));
  NAND2x1_ASAP7_75t_R carry_nand (.A(ab), .B(c), .Y(carry_n));
  INVx1_ASAP7_75t_R carry_inverter (.A(carry_n), .Y(carry));
  AO21x1_ASAP7_75t_R abc_or (.A1(abc), .A2(carry), .B(state), .Y(next_state));
  DFFHQNx1_ASAP7_75t_L state_flop (.CLK(clk), .D(next_state), .QN(state_n));
  INVx1_ASAP7_75t_L state_inverter (.A(state_n), .Y(state));
  BUFx2_ASAP7_75t_R y_buffer (.A(state), .Y(y));
endmodule
