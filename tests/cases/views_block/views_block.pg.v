module views_block (clk,
    valid,
    VDD,
    VSS,
    data);
 input clk;
 output valid;
 inout VDD;
 inout VSS;
 input [1:0] data;

 wire _0_;

 DFFHQNx1_ASAP7_75t_R _1_ (.CLK(clk),
    .D(_0_),
    .QN(valid),
    .VDD(VDD),
    .VSS(VSS));
 XOR2xp5_ASAP7_75t_R _2_ (.A(data[0]),
    .B(data[1]),
    .Y(_0_),
    .VDD(VDD),
    .VSS(VSS));
endmodule
