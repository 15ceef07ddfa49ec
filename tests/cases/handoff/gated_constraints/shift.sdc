create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
set_case_analysis 1 [get_ports scan_en]

set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 3 [get_ports {y z}]

source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set_input_delay {*}$core_clock -max 4000 [get_ports {a en}]
set_input_delay {*}$core_clock -min 0 [get_ports {a en}]
set_output_delay {*}$core_clock -max 4000 [get_ports {y z}]
set_output_delay {*}$core_clock -min 0 [get_ports {y z}]
