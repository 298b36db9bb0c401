// Small top whose block clock gate has its enable tied high

module gated_top (clk, scan_en, enable, d, q);
  input clk;
  input scan_en;
  input enable;
  input [9:0] d;
  output [22:0] q;
  wire block_clk;
  wire block_clk_buffered;
  wire top_clk;
  wire \u_tile_clock.clock_enable ;

  DFFHQNx1_ASAP7_75t_R \u_tile_clock.clock_enable$_DFF_P_  (.CLK(clk), .D(enable), .QN(\u_tile_clock.clock_enable ));
  ICGx1_ASAP7_75t_R \u_tile_clock.u_cell  (.CLK(clk), .ENA(1'b1), .SE(scan_en), .GCLK(block_clk));
  BUFx4_ASAP7_75t_R u_block_clock_buffer (.A(block_clk), .Y(block_clk_buffered));

  gated_block \g_block[0].u_block  (.clk(block_clk_buffered), .scan_en(scan_en), .enable(enable), .d(d), .q(q[9:0]));
  gated_block \g_block[1].u_block  (.clk(block_clk), .scan_en(scan_en), .enable(enable), .d(d),
    .q({q[19], q[18], q[17], q[16], q[15], q[14], q[13], q[12], q[11], q[10]}));

  ICGx1_ASAP7_75t_R \u_top_gate.u_cell  (.CLK(clk), .ENA(enable), .SE(scan_en), .GCLK(top_clk));
  DFFHQNx1_ASAP7_75t_R \count[0]$_DFF_P_  (.CLK(top_clk), .D(d[0]), .QN(q[20]));
  DFFHQNx1_ASAP7_75t_R \count[1]$_DFF_P_  (.CLK(top_clk), .D(d[1]), .QN(q[21]));
  assign q[22] = q[21];
endmodule
