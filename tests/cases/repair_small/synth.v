// Small top for the repair buffer census, as synthesized
module small_top(clk, in_a, out_y, cov_mask_0);
  input clk;
  input in_a;
  output out_y;
  output cov_mask_0;
  wire a_q;
  wire b_q;
  wire logic_y;
  wire enable;
  wire gated;
  wire credit;
  wire read_bit;
  wire spare;
  DFFHQNx1_ASAP7_75t_R reg_a (.CLK(clk), .D(in_a), .QN(a_q));
  DFFHQNx1_ASAP7_75t_R reg_b (.CLK(clk), .D(read_bit), .QN(b_q));
  ICGx1_ASAP7_75t_R gate (.CLK(clk), .ENA(logic_y), .SE(1'b0), .GCLK(gated));
  AND2x2_ASAP7_75t_R _1_ (.A(credit), .B(b_q), .Y(logic_y));
  BUFx2_ASAP7_75t_R _2_ (.A(b_q), .Y(spare));
  ecr_tile \u_tile  (.clk(gated), .rec_record(a_q), .rec_credit(credit), .cov_mask(cov_mask_0));
  fakeram_256x128 u_sram (.clk(clk), .wd_in({127'b0, logic_y}), .rd_out({read_bit}));
  assign out_y = b_q;
endmodule
