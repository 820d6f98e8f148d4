module bad(clk, d, q);
  input clk;
  input d;
  output q;
  wire n1;
  INVx1_ASAP7_75t_R u_inv (.A(d), .Y(n1));
  DFFHQNx1_ASAP7_75t_R \r$_DFF_P_  (.CLK(clk), .D(n1), .QN(q));
endmodule
