# Written by scripts/handoff_sdc.py from the func constraints at TT.
# Times are in ps and capacitances in fF, the units of the cell libraries.
# Port delays count from the clock ports. Each holds the clock arrival at the
# register that the block's budgets count from: late for input -max and output -min,
# early for input -min and output -max.
#   clock: register, late, early, mean over the registers
#   clk: r0/CLK, 94.677, 83.178, 94.659
current_design tree
###############################################################################
# Timing Constraints
###############################################################################
create_clock -name clk -period 500.000000 [get_ports {clk}]
set_clock_uncertainty -setup 30.000000 clk
set_clock_uncertainty -hold 8.000000 clk
set_propagated_clock [get_clocks {clk}]
set_input_delay 83.178 -clock [get_clocks {clk}] -min -add_delay [get_ports {a}]
set_input_delay 194.677 -clock [get_clocks {clk}] -max -add_delay [get_ports {a}]
set_output_delay -94.677 -clock [get_clocks {clk}] -min -add_delay [get_ports {y}]
set_output_delay 16.822 -clock [get_clocks {clk}] -max -add_delay [get_ports {y}]
set_output_delay -94.677 -clock [get_clocks {clk}] -min -add_delay [get_ports {z}]
set_output_delay 16.822 -clock [get_clocks {clk}] -max -add_delay [get_ports {z}]
###############################################################################
# Environment
###############################################################################
set_load -pin_load 3.000000 [get_ports {y}]
set_load -pin_load 3.000000 [get_ports {z}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.000000 -input_transition_fall 0.000000 [get_ports {a}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.000000 -input_transition_fall 0.000000 [get_ports {clk}]
set_timing_derate -early 0.950000
set_timing_derate -late 1.050000
###############################################################################
# Design Rules
###############################################################################
