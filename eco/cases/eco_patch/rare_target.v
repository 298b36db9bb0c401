module decode (clk, a, b, c, scan_en, scan_in, hit);
 input clk;
 input [13:0] a;
 input b;
 input c;
 input scan_en;
 input scan_in;
 output hit;

 wire n1;
 wire n2;
 wire n3;
 wire o1;
 wire o2;
 wire d;
 wire qn;

 AND5x1_ASAP7_75t_R low_ones (.A(a[0]),
    .B(a[1]),
    .C(a[2]),
    .D(a[3]),
    .E(a[4]),
    .Y(n1));
 AND3x1_ASAP7_75t_R high_ones (.A(a[5]),
    .B(a[6]),
    .C(b),
    .Y(n2));
 OR4x1_ASAP7_75t_R low_zeros (.A(a[7]),
    .B(a[8]),
    .C(a[9]),
    .D(a[10]),
    .Y(o1));
 OR3x1_ASAP7_75t_R high_zeros (.A(a[11]),
    .B(a[12]),
    .C(a[13]),
    .Y(o2));
 NOR2x1_ASAP7_75t_R zeros (.A(o1),
    .B(o2),
    .Y(n3));
 AND3x1_ASAP7_75t_R decode (.A(n1),
    .B(n2),
    .C(n3),
    .Y(d));
 INVx1_ASAP7_75t_R out (.A(qn),
    .Y(hit));
 DFFHQNx1_ASAP7_75t_R \hit$_DFF_P_  (.CLK(clk),
    .D(d),
    .QN(qn));
endmodule
