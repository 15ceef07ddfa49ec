module tree (clk,
    a,
    y,
    z);
 input clk;
 input a;
 output y;
 output z;

 wire c0;
 wire c1;
 wire c2;
 wire c3;
 wire c4;
 wire c5;
 wire n1;
 wire q0;
 wire q1;
 wire q2;

 BUFx4_ASAP7_75t_R cb0 (.A(clk),
    .Y(c0));
 BUFx2_ASAP7_75t_R cb1 (.A(c0),
    .Y(c1));
 BUFx2_ASAP7_75t_R cb2 (.A(c1),
    .Y(c2));
 BUFx2_ASAP7_75t_R cb3 (.A(c2),
    .Y(c3));
 BUFx2_ASAP7_75t_R cb4 (.A(c2),
    .Y(c4));
 BUFx2_ASAP7_75t_R cb5 (.A(c4),
    .Y(c5));
 BUFx2_ASAP7_75t_R u1 (.A(a),
    .Y(n1));
 DFFHQNx1_ASAP7_75t_R r0 (.CLK(c3),
    .D(n1),
    .QN(q0));
 DFFHQNx1_ASAP7_75t_R r1 (.CLK(c3),
    .D(q0),
    .QN(q1));
 DFFHQNx1_ASAP7_75t_R r2 (.CLK(c5),
    .D(q0),
    .QN(q2));
 AND2x2_ASAP7_75t_R u2 (.A(q1),
    .B(q2),
    .Y(y));
 BUFx2_ASAP7_75t_R u3 (.A(q2),
    .Y(z));
endmodule
