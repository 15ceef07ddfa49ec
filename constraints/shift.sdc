# CLOCKS
# Both clock ports carry the tester's 100 MHz shift clock.
set core_period 10000
set control_period 10000
create_clock -name clk -period $core_period [get_ports clk]
create_clock -name ctl_clk -period $control_period [get_ports ctl_clk]

# TEST CONTROL
# Shift mode: every scan flop takes its scan input, the macros are held idle
# and the reset pins pass around their synchronizers.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

source [file join [file dirname [info script]] margam_te.sdc]
