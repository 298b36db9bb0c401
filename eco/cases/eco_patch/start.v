module counter (clk, inc_n, clear, wr, din, scan_en, scan_in, q, scan_out);
 input clk;
 input inc_n;
 input clear;
 input wr;
 input [1:0] din;
 input scan_en;
 input scan_in;
 output [1:0] q;
 output scan_out;

 wire clk_leaf;
 wire gclk;
 wire enable;
 wire d0;
 wire d1;
 wire qn0;
 wire qn1;
 wire nwr;
 wire r0_q;
 wire r0_d;
 wire r0_qn;
 wire scan_buffered;

 BUFx2_ASAP7_75t_R clock_buffer (.A(clk),
    .Y(clk_leaf));
 BUFx2_ASAP7_75t_R scan_buffer (.A(scan_en),
    .Y(scan_buffered));
 INVx1_ASAP7_75t_R enable_inverter (.A(inc_n),
    .Y(enable));
 ICGx1_ASAP7_75t_R cg (.CLK(clk_leaf),
    .ENA(enable),
    .SE(scan_buffered),
    .GCLK(gclk));
 HB1xp67_ASAP7_75t_R d0_hold (.A(qn0),
    .Y(d0));
 XOR2x2_ASAP7_75t_R d1_sum (.A(qn0),
    .B(qn1),
    .Y(d1));
 SDFHx1_ASAP7_75t_R \count[0]$_DFFE_PP_  (.CLK(gclk),
    .D(d0),
    .SE(scan_buffered),
    .SI(scan_in),
    .QN(qn0));
 SDFHx1_ASAP7_75t_R \count[1]$_DFFE_PP_  (.CLK(gclk),
    .D(d1),
    .SE(scan_buffered),
    .SI(qn0),
    .QN(qn1));
 INVx1_ASAP7_75t_R out0 (.A(qn0),
    .Y(q[0]));
 INVx1_ASAP7_75t_R out1 (.A(qn1),
    .Y(q[1]));
 INVx1_ASAP7_75t_R write_inverter (.A(wr),
    .Y(nwr));
 INVx1_ASAP7_75t_R r0_inverter (.A(r0_qn),
    .Y(r0_q));
 AO22x1_ASAP7_75t_R r0_hold (.A1(wr),
    .A2(din[0]),
    .B1(nwr),
    .B2(r0_q),
    .Y(r0_d));
 SDFHx1_ASAP7_75t_R \r[0]$_DFFE_PP_  (.CLK(clk_leaf),
    .D(r0_d),
    .SE(scan_buffered),
    .SI(qn1),
    .QN(r0_qn));
 BUFx2_ASAP7_75t_R scan_out_buffer (.A(r0_qn),
    .Y(scan_out));
endmodule
