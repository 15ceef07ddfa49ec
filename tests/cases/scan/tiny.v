module tiny_scan (clk, ctl_clk, test_mode, scan_en, scan_in, scan_out);
 input clk;
 input ctl_clk;
 input test_mode;
 input scan_en;
 input [15:0] scan_in;
 output [15:0] scan_out;

 wire enable;
 wire [255:0] read_data;
 wire stage_0_0_qn;
 wire stage_1_0_qn;
 wire stage_1_1_qn;
 wire stage_2_0_qn;
 wire stage_2_1_qn;
 wire stage_2_2_qn;
 wire stage_3_0_qn;
 wire stage_4_0_qn;
 wire stage_4_1_qn;
 wire stage_5_0_qn;
 wire stage_5_1_qn;
 wire stage_5_2_qn;
 wire stage_6_0_qn;
 wire stage_7_0_qn;
 wire stage_7_1_qn;
 wire stage_8_0_qn;
 wire stage_8_1_qn;
 wire stage_8_2_qn;
 wire stage_9_0_qn;
 wire stage_10_0_qn;
 wire stage_10_1_qn;
 wire stage_11_0_qn;
 wire stage_11_1_qn;
 wire stage_11_2_qn;
 wire stage_12_0_qn;
 wire stage_13_0_qn;
 wire stage_13_1_qn;
 wire stage_14_0_qn;
 wire stage_14_1_qn;
 wire stage_14_2_qn;
 wire stage_15_0_qn;

 SDFHx1_ASAP7_75t_R \u_chain.stage_0_0$_DFF_P_  (.CLK(clk),
    .QN(stage_0_0_qn),
    .D(test_mode),
    .SE(scan_en),
    .SI(scan_in[0]));
 BUFx2_ASAP7_75t_R out_0 (.A(stage_0_0_qn),
    .Y(scan_out[0]));
 SDFHx1_ASAP7_75t_R \u_chain.stage_1_0$_DFF_P_  (.CLK(clk),
    .QN(stage_1_0_qn),
    .D(test_mode),
    .SE(scan_en),
    .SI(scan_in[1]));
 SDFHx1_ASAP7_75t_SL \u_chain.stage_1_1$_DFF_P_  (.CLK(clk),
    .QN(stage_1_1_qn),
    .D(test_mode),
    .SE(scan_en),
    .SI(stage_1_0_qn));
 BUFx2_ASAP7_75t_R out_1 (.A(stage_1_1_qn),
    .Y(scan_out[1]));
 SDFHx1_ASAP7_75t_R \u_chain.stage_2_0$_DFF_P_  (.CLK(clk),
    .QN(stage_2_0_qn),
    .D(test_mode),
    .SE(scan_en),
    .SI(scan_in[2]));
 SDFHx1_ASAP7_75t_SL \u_chain.stage_2_1$_DFF_P_  (.CLK(clk),
    .QN(stage_2_1_qn),
    .D(test_mode),
    .SE(scan_en),
    .SI(stage_2_0_qn));
 SDFHx1_ASAP7_75t_R \u_chain.stage_2_2$_DFF_P_  (.CLK(clk),
    .QN(stage_2_2_qn),
    .D(test_mode),
    .SE(scan_en),
    .SI(stage_2_1_qn));
 BUFx2_ASAP7_75t_R out_2 (.A(stage_2_2_qn),
    .Y(scan_out[2]));
 SDFHx1_ASAP7_75t_R \u_chain.stage_3_0$_DFF_P_  (.CLK(clk),
    .QN(stage_3_0_qn),
    .D(test_mode),
    .SE(scan_en),
    .SI(scan_in[3]));
 BUFx2_ASAP7_75t_R out_3 (.A(stage_3_0_qn),
    .Y(scan_out[3]));
 SDFHx1_ASAP7_75t_R \u_chain.stage_4_0$_DFF_P_  (.CLK(clk),
    .QN(stage_4_0_qn),
    .D(test_mode),
    .SE(scan_en),
    .SI(scan_in[4]));
 SDFHx1_ASAP7_75t_SL \u_chain.stage_4_1$_DFF_P_  (.CLK(clk),
    .QN(stage_4_1_qn),
    .D(test_mode),
    .SE(scan_en),
    .SI(stage_4_0_qn));
 BUFx2_ASAP7_75t_R out_4 (.A(stage_4_1_qn),
    .Y(scan_out[4]));
 SDFHx1_ASAP7_75t_R \u_chain.stage_5_0$_DFF_P_  (.CLK(clk),
    .QN(stage_5_0_qn),
    .D(test_mode),
    .SE(scan_en),
    .SI(scan_in[5]));
 SDFHx1_ASAP7_75t_SL \u_chain.stage_5_1$_DFF_P_  (.CLK(clk),
    .QN(stage_5_1_qn),
    .D(test_mode),
    .SE(scan_en),
    .SI(stage_5_0_qn));
 SDFHx1_ASAP7_75t_R \u_chain.stage_5_2$_DFF_P_  (.CLK(clk),
    .QN(stage_5_2_qn),
    .D(test_mode),
    .SE(scan_en),
    .SI(stage_5_1_qn));
 BUFx2_ASAP7_75t_R out_5 (.A(stage_5_2_qn),
    .Y(scan_out[5]));
 SDFHx1_ASAP7_75t_R \u_chain.stage_6_0$_DFF_P_  (.CLK(clk),
    .QN(stage_6_0_qn),
    .D(test_mode),
    .SE(scan_en),
    .SI(scan_in[6]));
 BUFx2_ASAP7_75t_R out_6 (.A(stage_6_0_qn),
    .Y(scan_out[6]));
 SDFHx1_ASAP7_75t_R \u_chain.stage_7_0$_DFF_P_  (.CLK(clk),
    .QN(stage_7_0_qn),
    .D(test_mode),
    .SE(scan_en),
    .SI(scan_in[7]));
 SDFHx1_ASAP7_75t_SL \u_chain.stage_7_1$_DFF_P_  (.CLK(clk),
    .QN(stage_7_1_qn),
    .D(test_mode),
    .SE(scan_en),
    .SI(stage_7_0_qn));
 BUFx2_ASAP7_75t_R out_7 (.A(stage_7_1_qn),
    .Y(scan_out[7]));
 SDFHx1_ASAP7_75t_R \u_chain.stage_8_0$_DFF_P_  (.CLK(clk),
    .QN(stage_8_0_qn),
    .D(test_mode),
    .SE(scan_en),
    .SI(scan_in[8]));
 SDFHx1_ASAP7_75t_SL \u_chain.stage_8_1$_DFF_P_  (.CLK(clk),
    .QN(stage_8_1_qn),
    .D(test_mode),
    .SE(scan_en),
    .SI(stage_8_0_qn));
 SDFHx1_ASAP7_75t_R \u_chain.stage_8_2$_DFF_P_  (.CLK(clk),
    .QN(stage_8_2_qn),
    .D(test_mode),
    .SE(scan_en),
    .SI(stage_8_1_qn));
 BUFx2_ASAP7_75t_R out_8 (.A(stage_8_2_qn),
    .Y(scan_out[8]));
 SDFHx1_ASAP7_75t_R \u_chain.stage_9_0$_DFF_P_  (.CLK(clk),
    .QN(stage_9_0_qn),
    .D(test_mode),
    .SE(scan_en),
    .SI(scan_in[9]));
 BUFx2_ASAP7_75t_R out_9 (.A(stage_9_0_qn),
    .Y(scan_out[9]));
 SDFHx1_ASAP7_75t_R \u_chain.stage_10_0$_DFF_P_  (.CLK(clk),
    .QN(stage_10_0_qn),
    .D(test_mode),
    .SE(scan_en),
    .SI(scan_in[10]));
 SDFHx1_ASAP7_75t_SL \u_chain.stage_10_1$_DFF_P_  (.CLK(clk),
    .QN(stage_10_1_qn),
    .D(test_mode),
    .SE(scan_en),
    .SI(stage_10_0_qn));
 BUFx2_ASAP7_75t_R out_10 (.A(stage_10_1_qn),
    .Y(scan_out[10]));
 SDFHx1_ASAP7_75t_R \u_chain.stage_11_0$_DFF_P_  (.CLK(clk),
    .QN(stage_11_0_qn),
    .D(test_mode),
    .SE(scan_en),
    .SI(scan_in[11]));
 SDFHx1_ASAP7_75t_SL \u_chain.stage_11_1$_DFF_P_  (.CLK(clk),
    .QN(stage_11_1_qn),
    .D(test_mode),
    .SE(scan_en),
    .SI(stage_11_0_qn));
 SDFHx1_ASAP7_75t_R \u_chain.stage_11_2$_DFF_P_  (.CLK(clk),
    .QN(stage_11_2_qn),
    .D(test_mode),
    .SE(scan_en),
    .SI(stage_11_1_qn));
 BUFx2_ASAP7_75t_R out_11 (.A(stage_11_2_qn),
    .Y(scan_out[11]));
 SDFHx1_ASAP7_75t_R \u_chain.stage_12_0$_DFF_P_  (.CLK(clk),
    .QN(stage_12_0_qn),
    .D(test_mode),
    .SE(scan_en),
    .SI(scan_in[12]));
 BUFx2_ASAP7_75t_R out_12 (.A(stage_12_0_qn),
    .Y(scan_out[12]));
 SDFHx1_ASAP7_75t_R \u_chain.stage_13_0$_DFF_P_  (.CLK(clk),
    .QN(stage_13_0_qn),
    .D(test_mode),
    .SE(scan_en),
    .SI(scan_in[13]));
 SDFHx1_ASAP7_75t_SL \u_chain.stage_13_1$_DFF_P_  (.CLK(clk),
    .QN(stage_13_1_qn),
    .D(test_mode),
    .SE(scan_en),
    .SI(stage_13_0_qn));
 BUFx2_ASAP7_75t_R out_13 (.A(stage_13_1_qn),
    .Y(scan_out[13]));
 SDFHx1_ASAP7_75t_R \u_chain.stage_14_0$_DFF_P_  (.CLK(ctl_clk),
    .QN(stage_14_0_qn),
    .D(test_mode),
    .SE(scan_en),
    .SI(scan_in[14]));
 SDFHx1_ASAP7_75t_SL \u_chain.stage_14_1$_DFF_P_  (.CLK(ctl_clk),
    .QN(stage_14_1_qn),
    .D(test_mode),
    .SE(scan_en),
    .SI(stage_14_0_qn));
 SDFHx1_ASAP7_75t_R \u_chain.stage_14_2$_DFF_P_  (.CLK(ctl_clk),
    .QN(stage_14_2_qn),
    .D(test_mode),
    .SE(scan_en),
    .SI(stage_14_1_qn));
 BUFx2_ASAP7_75t_R out_14 (.A(stage_14_2_qn),
    .Y(scan_out[14]));
 SDFHx1_ASAP7_75t_R \u_chain.stage_15_0$_DFF_P_  (.CLK(ctl_clk),
    .QN(stage_15_0_qn),
    .D(test_mode),
    .SE(scan_en),
    .SI(scan_in[15]));
 BUFx2_ASAP7_75t_R out_15 (.A(stage_15_0_qn),
    .Y(scan_out[15]));
 INVx1_ASAP7_75t_R enable_gate (.A(test_mode),
    .Y(enable));
 fakeram7_64x256 \u_ram.u_macro  (.rd_out(read_data),
    .addr_in(6'b0),
    .we_in(enable),
    .wd_in(256'b0),
    .clk(clk),
    .ce_in(enable));
endmodule
