module mixed (a, y);
 input a;
 output y;

 wire [2:0] n;

 TAPCELL_ASAP7_75t_R tap_0 ();
 BUFx2_ASAP7_75t_SL buffer_0 (.A(a),
    .Y(n[0]));
 INVx1_ASAP7_75t_L inverter_0 (.A(n[0]),
    .Y(n[1]));
 INVx1_ASAP7_75t_R inverter_1 (.A(n[1]),
    .Y(n[2]));
 BUFx2_ASAP7_75t_R buffer_1 (.A(n[2]),
    .Y(y));
 BUFx2_ASAP7_75t_R buffer_2 (.A(n[2]),
    .Y());
endmodule
