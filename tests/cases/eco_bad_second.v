// bad case of scripts/eco_compare.py: eco_bad_first.v with its AND2 an OR2
module eco_bad(clk, a, b, y);
  input clk, a, b;
  output y;
  wire n_and, n_q0, n_q1, n_inv;
  OR2x2_ASAP7_75t_L u_and (.A(a), .B(b), .Y(n_and));
  DFFHQNx1_ASAP7_75t_L \q0$_DFF_P_ (.CLK(clk), .D(n_and), .QN(n_q0));
  INVx1_ASAP7_75t_L u_inv (.A(n_q0), .Y(n_inv));
  DFFHQNx1_ASAP7_75t_L \q1$_DFF_P_ (.CLK(clk), .D(n_q0), .QN(n_q1));
  INVx1_ASAP7_75t_L u_out (.A(n_q1), .Y(y));
endmodule
