# Written by scripts/handoff_sdc.py from the func constraints at TT.
# Times are in ps and capacitances in fF, the units of the cell libraries.
# Port delays count from the clock ports. Each holds the clock arrival at the
# register that the block's budgets count from: late for input -max and output -min,
# early for input -min and output -max.
#   clock: register, late, early, mean over the registers
#   clk: r/CLK, 2.100, 1.900, 2.000
create_clock -name clk -period 500.000000 [get_ports {clk}]
set_propagated_clock [get_clocks {clk}]
set_clock_uncertainty -setup 30.000000 clk
set_clock_uncertainty -hold 8.000000 clk
set_input_delay 100.000 -clock [get_clocks {clk}] -max [get_ports {a}]
set_input_delay 20.000 -clock [get_clocks {clk}] -min [get_ports {a}]
set_output_delay 100.000 -clock [get_clocks {clk}] -max [get_ports {y_out}]
set_output_delay -20.000 -clock [get_clocks {clk}] -min [get_ports {y_out}]
set_load -pin_load 3.000000 [get_ports {y_out}]
set_timing_derate -early 0.950000
set_timing_derate -late 1.050000
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} [get_ports {a}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} [get_ports {clk}]
