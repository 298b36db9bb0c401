// Small top whose block clock gate is closed in shift

module scan_top_small (clk, scan_en, d, scan_in, scan_out);
  input clk;
  input scan_en;
  input d;
  input [4:0] scan_in;
  output [4:0] scan_out;
  wire block_clk;
  wire in_buffered;
  wire in_inverted;
  wire out_inverted;
  wire t0_q;
  wire t1_q;
  wire t2_q;

  ICGx1_ASAP7_75t_R \u_block_clock.u_cell  (.CLK(clk), .ENA(d), .SE(1'b0), .GCLK(block_clk));

  scan_small \u_block[0]  (.clk(block_clk), .scan_en(scan_en), .d(d),
    .scan_in({scan_in[1], scan_in[0]}),
    .scan_out({scan_out[1], scan_out[0]}));

  BUFx2_ASAP7_75t_R u_in_buffer (.A(scan_in[2]), .Y(in_buffered));
  INVx1_ASAP7_75t_R u_in_inverter (.A(scan_in[3]), .Y(in_inverted));
  scan_small \u_block[1]  (.clk(block_clk), .scan_en(scan_en), .d(d),
    .scan_in({in_inverted, in_buffered}),
    .scan_out({out_inverted, scan_out[2]}));
  INVx1_ASAP7_75t_R u_out_inverter (.A(out_inverted), .Y(scan_out[3]));

  SDFHx1_ASAP7_75t_R \u_top.flag[0]$_DFF_P_  (.CLK(clk), .D(d), .SE(scan_en), .SI(scan_in[4]), .QN(t0_q));
  SDFHx1_ASAP7_75t_R \u_top.flag[1]$_DFF_P_  (.CLK(clk), .D(t0_q), .SE(scan_en), .SI(t0_q), .QN(t1_q));
  SDFHx1_ASAP7_75t_R \u_top.flag[2]$_DFF_P_  (.CLK(clk), .D(t1_q), .SE(scan_en), .SI(t1_q), .QN(t2_q));
  assign scan_out[4] = t2_q;
endmodule
