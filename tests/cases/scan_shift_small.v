// Small stitched netlist for the scan shift test

module scan_small (clk, scan_en, d, scan_in, scan_out);
  input clk;
  input scan_en;
  input d;
  input [1:0] scan_in;
  output [1:0] scan_out;
  wire gated_clk;
  wire enable_low;
  wire enable_buffered;
  wire a0_q;
  wire a1_q;
  wire a2_q;
  wire b0_q;
  wire b1_q;
  wire b2_q;
  wire b3_q;

  ICGx1_ASAP7_75t_R u_gate (.CLK(clk), .ENA(d), .SE(scan_en), .GCLK(gated_clk));
  INVx1_ASAP7_75t_R u_enable_a (.A(scan_en), .Y(enable_low));
  INVx1_ASAP7_75t_R u_enable_b (.A(enable_low), .Y(enable_buffered));

  SDFHx1_ASAP7_75t_R \u_a.state[0]$_DFF_P_  (.CLK(gated_clk), .D(d), .SE(scan_en), .SI(scan_in[0]), .QN(a0_q));
  SDFHx1_ASAP7_75t_R \u_a.state[1]$_DFF_P_  (.CLK(gated_clk), .D(a0_q), .SE(scan_en), .SI(a0_q), .QN(a1_q));
  SDFHx1_ASAP7_75t_R \u_a.state[2]$_DFF_P_  (.CLK(gated_clk), .D(a1_q), .SE(scan_en), .SI(a1_q), .QN(a2_q));

  SDFHx1_ASAP7_75t_R \u_b.count[0]$_DFF_P_  (.CLK(clk), .D(a2_q), .SE(enable_buffered), .SI(scan_in[1]), .QN(b0_q));
  SDFHx1_ASAP7_75t_R \u_b.count[1]$_DFF_P_  (.CLK(clk), .D(b0_q), .SE(enable_buffered), .SI(b0_q), .QN(b1_q));
  SDFHx2_ASAP7_75t_L \u_b.count[2]$_DFF_P_  (.CLK(clk), .D(b1_q), .SE(enable_buffered), .SI(b1_q), .QN(b2_q));
  SDFHx1_ASAP7_75t_R \u_b.count[3]$_DFF_P_  (.CLK(clk), .D(b2_q), .SE(enable_buffered), .SI(b2_q), .QN(b3_q));

  assign scan_out[0] = a2_q;
  BUFx2_ASAP7_75t_R u_out (.A(b3_q), .Y(scan_out[1]));
endmodule
