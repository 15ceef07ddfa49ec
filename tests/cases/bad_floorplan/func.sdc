create_clock -name clk -period 1111 [get_ports clk]
set_output_delay -clock clk 450 [get_ports mem_req_ready]
