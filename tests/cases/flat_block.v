// Small hardened block for the flat timing tests
module flat_block (clk, scan_en, enable, d, q);
  input clk;
  input scan_en;
  input enable;
  input d;
  output q;

  wire gated;
  wire d_buf;
  wire q_n;

  ICGx1_ASAP7_75t_R gate (.CLK(clk), .ENA(enable), .SE(scan_en), .GCLK(gated));
  BUFx2_ASAP7_75t_R in_buf (.A(d), .Y(d_buf));
  DFFHQNx1_ASAP7_75t_R capture (.CLK(gated), .D(d_buf), .QN(q_n));
  INVx1_ASAP7_75t_R out_inv (.A(q_n), .Y(q));
endmodule
