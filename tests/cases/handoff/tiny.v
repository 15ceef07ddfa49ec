module tiny (clk,
    a,
    y);
 input clk;
 input a;
 output y;

 wire n1;
 wire n2;

 BUFx2_ASAP7_75t_R u1 (.A(a),
    .Y(n1));
 DFFHQNx1_ASAP7_75t_R r (.CLK(clk),
    .D(n1),
    .QN(n2));
 BUFx2_ASAP7_75t_R u2 (.A(n2),
    .Y(y));
endmodule
