// Small top with two blocks, one macro and two SLVT cells of ten

module threshold_top (clk, a, b, y);
  input clk;
  input a;
  input b;
  output [7:0] y;
  wire n0;
  wire n1;
  wire n2;
  wire n3;
  wire n4;
  wire n5;
  wire n6;
  wire n7;
  wire [127:0] read_data;

  threshold_block \g_block[0].u_block  (.clk(clk), .a(a), .b(b), .y(y[3:0]));
  threshold_block \g_block[1].u_block  (.clk(clk), .a(b), .b(a), .y(y[7:4]));
  fakeram_256x128 u_macro (.clk(clk), .rd_out(read_data));

  BUFx2_ASAP7_75t_SL u_buffer_a (.A(a), .Y(n0));
  BUFx2_ASAP7_75t_SL u_buffer_b (.A(b), .Y(n1));
  NAND2xp5_ASAP7_75t_R u_nand (.A(n0), .B(n1), .Y(n2));
  INVx1_ASAP7_75t_R u_invert (.A(n2), .Y(n3));
  NOR2xp33_ASAP7_75t_R u_nor (.A(n3), .B(n0), .Y(n4));
  AND2x2_ASAP7_75t_L u_and (.A(n4), .B(n1), .Y(n5));
  OR2x2_ASAP7_75t_L u_or (.A(n5), .B(n2), .Y(n6));
  XOR2xp5_ASAP7_75t_R u_xor (.A(n6), .B(read_data[0]), .Y(n7));
  DFFHQNx1_ASAP7_75t_R \state$_DFF_P_  (.CLK(clk), .D(n7), .QN());
  TIELOx1_ASAP7_75t_R u_tie (.L());
  TAPCELL_ASAP7_75t_R PHY_EDGE_ROW_0_Left_0 ();
endmodule
