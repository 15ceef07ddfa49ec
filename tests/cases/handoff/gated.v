module gated (clk,
    en,
    scan_en,
    a,
    y,
    z);
 input clk;
 input en;
 input scan_en;
 input a;
 output y;
 output z;

 wire c0;
 wire c1;
 wire c2;
 wire g0;
 wire g1;
 wire n1;
 wire q0;
 wire q1;

 BUFx4_ASAP7_75t_R cb0 (.A(clk),
    .Y(c0));
 BUFx2_ASAP7_75t_R cb1 (.A(c0),
    .Y(c1));
 BUFx2_ASAP7_75t_R cb3 (.A(c1),
    .Y(c2));
 ICGx1_ASAP7_75t_R cg (.CLK(c0),
    .ENA(en),
    .SE(scan_en),
    .GCLK(g0));
 BUFx2_ASAP7_75t_R cb2 (.A(g0),
    .Y(g1));
 BUFx2_ASAP7_75t_R u1 (.A(a),
    .Y(n1));
 DFFHQNx1_ASAP7_75t_R r0 (.CLK(c2),
    .D(n1),
    .QN(q0));
 DFFHQNx1_ASAP7_75t_R r1 (.CLK(g1),
    .D(q0),
    .QN(q1));
 BUFx2_ASAP7_75t_R u2 (.A(q0),
    .Y(y));
 BUFx2_ASAP7_75t_R u3 (.A(q1),
    .Y(z));
endmodule
