module bad(clk, d, q);
  input clk;
  input d;
  output q;
  INVx1_ASAP7_75t_R u_inv (.A(d), .Y(q));
endmodule
