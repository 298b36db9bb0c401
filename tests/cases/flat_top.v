// Small top with two copies of the block for the flat timing tests
module flat_top (clk, scan_en, enable, d, q);
  input clk;
  input scan_en;
  input enable;
  input d;
  output q;

  wire d_top;
  wire launch_n;
  wire middle;
  wire block_out;
  wire capture_n;

  BUFx2_ASAP7_75t_R in_buf (.A(d), .Y(d_top));
  DFFHQNx1_ASAP7_75t_R launch (.CLK(clk), .D(d_top), .QN(launch_n));
  flat_block \g_block[0].u_block  (.clk(clk), .scan_en(scan_en), .enable(enable), .d(launch_n), .q(middle));
  flat_block \g_block[1].u_block  (.clk(clk), .scan_en(scan_en), .enable(enable), .d(middle), .q(block_out));
  DFFHQNx1_ASAP7_75t_R capture (.CLK(clk), .D(block_out), .QN(capture_n));
  BUFx2_ASAP7_75t_R out_buf (.A(capture_n), .Y(q));
endmodule
