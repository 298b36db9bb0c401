// Small block with nine of ten flops behind its own gate

module gated_block (clk, scan_en, enable, d, q);
  input clk;
  input scan_en;
  input enable;
  input [9:0] d;
  output [9:0] q;
  wire clk_buffered;
  wire gated_clk;
  wire gated_low;
  wire gated_again;

  BUFx2_ASAP7_75t_R u_clock_buffer (.A(clk), .Y(clk_buffered));
  ICGx1_ASAP7_75t_R \u_gate.u_cell  (.CLK(clk_buffered), .ENA(enable), .SE(scan_en), .GCLK(gated_clk));
  INVx2_ASAP7_75t_R u_clock_low (.A(gated_clk), .Y(gated_low));
  INVx2_ASAP7_75t_R u_clock_high (.A(gated_low), .Y(gated_again));

  DFFHQNx1_ASAP7_75t_R \state[0]$_DFF_P_  (.CLK(gated_clk), .D(d[0]), .QN(q[0]));
  DFFHQNx1_ASAP7_75t_R \state[1]$_DFF_P_  (.CLK(gated_clk), .D(d[1]), .QN(q[1]));
  DFFHQNx1_ASAP7_75t_R \state[2]$_DFF_P_  (.CLK(gated_clk), .D(d[2]), .QN(q[2]));
  SDFHx1_ASAP7_75t_R \state[3]$_DFF_P_  (.CLK(gated_again), .D(d[3]), .SE(scan_en), .SI(d[2]), .QN(q[3]));
  SDFHx1_ASAP7_75t_R \state[4]$_DFF_P_  (.CLK(gated_again), .D(d[4]), .SE(scan_en), .SI(d[3]), .QN(q[4]));
  SDFHx1_ASAP7_75t_L \state[5]$_DFF_P_  (.CLK(gated_again), .D(d[5]), .SE(scan_en), .SI(d[4]), .QN(q[5]));
  SDFHx1_ASAP7_75t_SL \state[6]$_DFF_P_  (.CLK(gated_again), .D(d[6]), .SE(scan_en), .SI(d[5]), .QN(q[6]));
  DFFHQNx1_ASAP7_75t_R \state[7]$_DFF_P_  (.CLK(gated_low), .D(d[7]), .QN(q[7]));
  DFFHQNx1_ASAP7_75t_R \state[8]$_DFF_P_  (.CLK(gated_clk), .D(d[8]), .QN(q[8]));
  DFFHQNx1_ASAP7_75t_R \sync.first$_DFF_P_  (.CLK(clk_buffered), .D(d[9]), .QN(q[9]));
endmodule
