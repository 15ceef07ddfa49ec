create_clock -name clk -period 10000.000000 [get_ports {clk}]
set_propagated_clock [get_clocks {clk}]
set_clock_uncertainty -setup 30.000000 clk
set_clock_uncertainty -hold 8.000000 clk
set_input_delay 100.000 -clock [get_clocks {clk}] -max [get_ports {a}]
set_input_delay 20.000 -clock [get_clocks {clk}] -min [get_ports {a}]
set_output_delay 100.000 -clock [get_clocks {clk}] -max [get_ports {y}]
set_output_delay -20.000 -clock [get_clocks {clk}] -min [get_ports {y}]
set_load -pin_load 3.000000 [get_ports {y}]
set_timing_derate -early 0.950000
set_timing_derate -late 1.050000
set_input_transition 25.000 [get_ports {a}]
set_input_transition 25.000 [get_ports {clk}]
