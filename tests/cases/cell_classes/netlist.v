module top(clk, a, b, y);
  input clk;
  input a;
  input b;
  output y;
  wire q0;
  wire q1;
  wire n10;
  wire n11;
  DFFHQNx1_ASAP7_75t_R \u_core.data_q[0]$_DFF_P_  (
    .CLK(clk),
    .D(a),
    .QN(q0)
  );
  DFFHQNx1_ASAP7_75t_R \u_core.data_q[1]$_DFF_P_  (
    .CLK(clk),
    .D(b),
    .QN(q1)
  );
  AND2x2_ASAP7_75t_R _10_ (
    .A(q0),
    .B(q1),
    .Y(n10)
  );
  INVx1_ASAP7_75t_R _11_ (
    .A(q0),
    .Y(n11)
  );
  DFFHQNx1_ASAP7_75t_R \u_core.out_q$_DFF_P_  (
    .CLK(clk),
    .D(n10),
    .QN(y)
  );
  DFFHQNx1_ASAP7_75t_R \u_core.far_q$_DFF_P_  (
    .CLK(clk),
    .D(n11),
    .QN()
  );
endmodule
