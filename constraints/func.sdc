# CLOCKS
set core_period 1000
set control_period 2000
create_clock -name clk -period $core_period [get_ports clk]
create_clock -name ctl_clk -period $control_period -waveform [list 0 [expr {$control_period / 2}]] [get_ports ctl_clk]

# TEST CONTROL
# Functional mode: scan shift and the reset synchronizer bypass are off.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] margam_te.sdc]
