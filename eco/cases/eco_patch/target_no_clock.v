module counter(clk, inc_n, clear, wr, din, scan_en, scan_in, q, scan_out);
  input clk;
  input inc_n;
  input clear;
  input wr;
  input [1:0] din;
  input scan_en;
  input scan_in;
  output [1:0] q;
  output scan_out;
  wire gclk;
  wire gclk2;
  wire enable;
  wire nclear;
  wire d0;
  wire d1;
  wire sum1;
  wire qn0;
  wire qn1;
  wire seen;
  wire seen_d;
  wire seen_qn;
  wire flag_qn;
  wire r0_qn;
  wire r1_qn;
  wire tie;
  INVx1_ASAP7_75t_R _1_ (
    .A(clear),
    .Y(nclear)
  );
  NAND2x1_ASAP7_75t_R _2_ (
    .A(inc_n),
    .B(nclear),
    .Y(enable)
  );
  ICGx1_ASAP7_75t_R \clockgate$_1  (
    .CLK(clk),
    .ENA(enable),
    .SE(scan_en),
    .GCLK(gclk)
  );
  AND2x2_ASAP7_75t_R _3_ (
    .A(qn0),
    .B(nclear),
    .Y(d0)
  );
  XOR2x2_ASAP7_75t_R _4_ (
    .A(qn0),
    .B(qn1),
    .Y(sum1)
  );
  AND2x2_ASAP7_75t_R _5_ (
    .A(sum1),
    .B(nclear),
    .Y(d1)
  );
  DFFHQNx1_ASAP7_75t_R \count[0]$_SDFFE_PP0P_  (
    .CLK(gclk),
    .D(d0),
    .QN(qn0)
  );
  DFFHQNx1_ASAP7_75t_R \count[1]$_SDFFE_PP0P_  (
    .CLK(gclk),
    .D(d1),
    .QN(qn1)
  );
  INVx1_ASAP7_75t_R _6_ (
    .A(qn0),
    .Y(q[0])
  );
  INVx1_ASAP7_75t_R _7_ (
    .A(qn1),
    .Y(q[1])
  );
  DFFHQNx1_ASAP7_75t_R \flag$_DFFE_PP_  (
    .CLK(gclk),
    .D(clear),
    .QN(flag_qn)
  );
  INVx1_ASAP7_75t_R _8_ (
    .A(seen_qn),
    .Y(seen)
  );
  OR2x2_ASAP7_75t_R _9_ (
    .A(clear),
    .B(seen),
    .Y(seen_d)
  );
  DFFHQNx1_ASAP7_75t_R \seen$_DFF_P_  (
    .CLK(clk),
    .D(seen_d),
    .QN(seen_qn)
  );
  ICGx1_ASAP7_75t_R \clockgate$_2  (
    .CLK(clk),
    .ENA(wr),
    .SE(scan_en),
    .GCLK(gclk2)
  );
  DFFHQNx1_ASAP7_75t_R \r[0]$_DFFE_PP_  (
    .CLK(gclk2),
    .D(din[0]),
    .QN(r0_qn)
  );
  DFFHQNx1_ASAP7_75t_R \r[1]$_DFFE_PP_  (
    .CLK(),
    .D(din[1]),
    .QN(r1_qn)
  );
  TIELOx1_ASAP7_75t_R _10_ (
    .L(tie)
  );
  BUFx2_ASAP7_75t_R _11_ (
    .A(tie),
    .Y(scan_out)
  );
endmodule
