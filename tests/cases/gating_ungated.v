// Gating case with ungated flops on clk and pclk

module gating_ungated (clk, pclk, enable, d, q);
  input clk;
  input pclk;
  input enable;
  input [9:0] d;
  output [9:0] q;
  wire clk_root;
  wire clk_gated;
  wire clk_gated_buffered;
  wire clk_gated_inverted;
  wire clk_gated_delayed;
  wire clk_gated_alias;
  wire clk_ungated;
  wire pclk_buffered;

  // gated branch through a buffer, an inverter, a delay cell and an assign
  BUFx4_ASAP7_75t_R u_root_buffer (.A(clk), .Y(clk_root));
  ICGx1_ASAP7_75t_R u_gate (.CLK(clk_root), .ENA(enable), .SE(1'b0), .GCLK(clk_gated));
  BUFx2_ASAP7_75t_R u_gated_buffer (.A(clk_gated), .Y(clk_gated_buffered));
  CKINVDCx5p33_ASAP7_75t_R u_gated_inverter (.A(clk_gated_buffered), .Y(clk_gated_inverted));
  HB1xp67_ASAP7_75t_R u_gated_delay (.A(clk_gated_inverted), .Y(clk_gated_delayed));
  assign clk_gated_alias = clk_gated_delayed;
  DFFHQNx1_ASAP7_75t_R u_flop0 (.CLK(clk_gated), .D(d[0]), .QN(q[0]));
  DFFHQNx1_ASAP7_75t_R u_flop1 (.CLK(clk_gated_buffered), .D(d[1]), .QN(q[1]));
  DFFLQNx1_ASAP7_75t_R u_flop2 (.CLK(clk_gated_inverted), .D(d[2]), .QN(q[2]));
  SDFHx1_ASAP7_75t_R u_flop3 (.CLK(clk_gated_delayed), .D(d[3]), .SE(1'b0), .SI(1'b0), .QN(q[3]));
  DFFHQNx1_ASAP7_75t_R u_flop4 (.CLK(clk_gated_alias), .D(d[4]), .QN(q[4]));
  DFFASRHQNx1_ASAP7_75t_R u_flop5 (.CLK(clk_gated_alias), .D(d[5]), .QN(q[5]), .RESETN(1'b1), .SETN(1'b1));

  // ungated flops on clk and pclk
  INVx2_ASAP7_75t_R u_ungated_inverter (.A(clk_root), .Y(clk_ungated));
  DFFHQNx1_ASAP7_75t_R u_flop6 (.CLK(clk_ungated), .D(d[6]), .QN(q[6]));
  DFFHQNx1_ASAP7_75t_R u_flop7 (.CLK(clk), .D(d[7]), .QN(q[7]));
  BUFx2_ASAP7_75t_R u_pclk_buffer (.A(pclk), .Y(pclk_buffered));
  DFFHQNx1_ASAP7_75t_R u_flop8 (.CLK(pclk_buffered), .D(d[8]), .QN(q[8]));
  DFFHQNx1_ASAP7_75t_R u_flop9 (.CLK(pclk), .D(d[9]), .QN(q[9]));
endmodule
