// Small block with a cell that the kit does not have

module threshold_block (clk, a, b, y);
  input clk;
  input a;
  input b;
  output [3:0] y;
  wire n0;
  wire n1;
  wire n2;
  wire n3;
  wire n4;
  wire n5;

  NAND2xp5_ASAP7_75t_SL u_nand (.A(a), .B(b), .Y(n0));
  INVx1_ASAP7_75t_SL u_invert (.A(n0), .Y(n1));
  BUFx2_ASAP7_75t_SL u_buffer (.A(n1), .Y(n2));
  NOR2xp33_ASAP7_75t_L u_nor (.A(a), .B(n2), .Y(n3));
  AND2x2_ASAP7_75t_L u_and (.A(b), .B(n3), .Y(n4));
  OR2x2_ASAP7_75t_ULVT u_or (.A(n4), .B(n1), .Y(n5));
  DFFHQNx1_ASAP7_75t_R \state[0]$_DFF_P_  (.CLK(clk), .D(n5), .QN(y[0]));
  DFFHQNx1_ASAP7_75t_R \state[1]$_DFF_P_  (.CLK(clk), .D(n4), .QN(y[1]));
  DFFHQNx1_ASAP7_75t_R \state[2]$_DFF_P_  (.CLK(clk), .D(n3), .QN(y[2]));
  BUFx2_ASAP7_75t_R u_output (.A(n2), .Y(y[3]));
  TAPCELL_ASAP7_75t_R PHY_EDGE_ROW_0_Right_0 ();
  FILLERxp5_ASAP7_75t_R FILLER_0_0 ();
  DECAPx1_ASAP7_75t_R FILLER_0_1 ();
endmodule
