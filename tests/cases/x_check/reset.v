module tiny_control (clk, ctl_clk, rst_n, ctl_rst_n, test_mode, scan_en, s_axil_arvalid, s_axil_arready,
    s_axil_araddr, s_axil_rvalid, s_axil_rready, s_axil_rdata, s_axil_rresp, host_res_valid);
 input clk;
 input ctl_clk;
 input rst_n;
 input ctl_rst_n;
 input test_mode;
 input scan_en;
 input s_axil_arvalid;
 output s_axil_arready;
 input [11:0] s_axil_araddr;
 output s_axil_rvalid;
 input s_axil_rready;
 output [31:0] s_axil_rdata;
 output [1:0] s_axil_rresp;
 output host_res_valid;

 wire arready_qn;
 wire read_next;
 wire rvalid_qn;
 wire result_q;
 wire result_next;
 wire result_qn;

 DFFHQNx1_ASAP7_75t_R arready_reg (.CLK(ctl_clk),
    .D(ctl_rst_n),
    .QN(arready_qn));
 INVx1_ASAP7_75t_SL arready_out (.A(arready_qn),
    .Y(s_axil_arready));
 AND2x2_ASAP7_75t_R read_gate (.A(s_axil_arvalid),
    .B(ctl_rst_n),
    .Y(read_next));
 DFFHQNx1_ASAP7_75t_R rvalid_reg (.CLK(ctl_clk),
    .D(read_next),
    .QN(rvalid_qn));
 INVx1_ASAP7_75t_L rvalid_out (.A(rvalid_qn),
    .Y(s_axil_rvalid));
 INVx1_ASAP7_75t_R result_inv (.A(result_qn),
    .Y(result_q));
 AND2x2_ASAP7_75t_R result_gate (.A(result_q),
    .B(rst_n),
    .Y(result_next));
 DFFHQNx1_ASAP7_75t_R result_reg (.CLK(clk),
    .D(result_next),
    .QN(result_qn));
 BUFx2_ASAP7_75t_R result_out (.A(result_q),
    .Y(host_res_valid));
 assign s_axil_rdata = 32'b0;
 assign s_axil_rresp = 2'b0;
endmodule
