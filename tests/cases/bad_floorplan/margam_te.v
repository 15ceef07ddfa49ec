module margam_te(clk, mem_req_valid);
  input clk;
  output mem_req_valid;
  fakeram7_64x256 u_staging (.clk(clk));
  fakeregfile_128x64 u_state (.rclk(clk));
  fakeregfile_128x64 u_state_b (.rclk(clk));
  DFFHQNx1_ASAP7_75t_R stray_q (.CLK(clk), .D(mem_req_valid), .QN(mem_req_valid));
endmodule
