module views_block (clk,
    valid,
    data);
 input clk;
 output valid;
 input [1:0] data;

 wire _0_;

 DFFHQNx1_ASAP7_75t_R _1_ (.CLK(clk),
    .D(_0_),
    .QN(valid));
 XOR2xp5_ASAP7_75t_R _2_ (.A(data[0]),
    .B(data[1]),
    .Y(_0_));
endmodule
