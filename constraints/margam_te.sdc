# CLOCK MARGINS
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -setup 60 [get_clocks ctl_clk]
set_clock_uncertainty -setup 60 -from [get_clocks clk] -to [get_clocks ctl_clk]
set_clock_uncertainty -setup 60 -from [get_clocks ctl_clk] -to [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks {clk ctl_clk}]

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAM views are typical ones copied to every corner, so they get twice the cells' derate.
set macros [get_lib_cells {*/fakeram7_64x256 */fakeram_256x128 */fakeregfile_128x64}]
set_timing_derate -early -cell_delay 0.90 $macros
set_timing_derate -late -cell_delay 1.10 $macros

# DESIGN RULES
set_max_transition 70 [current_design]
set_max_transition -clock_path 45 [all_clocks]

# PORT GROUPS
set west_inputs [get_ports {mem_req_ready mem_rsp_valid mem_rsp_data* mem_rsp_tag* mem_rsp_err}]
set west_outputs [get_ports {mem_req_valid mem_req_addr* mem_req_tag* mem_rsp_ready}]
set east_inputs [get_ports {host_cmd_valid host_cmd_key* host_cmd_list* host_cmd_tag* host_res_ready}]
set east_outputs [get_ports {host_cmd_ready host_res_valid host_res_value* host_res_status* host_res_hops* host_res_tag*}]
set control_inputs [get_ports {s_axil_awvalid s_axil_awaddr* s_axil_wvalid s_axil_wdata* s_axil_wstrb* s_axil_bready s_axil_arvalid s_axil_araddr* s_axil_rready}]
set control_outputs [get_ports {s_axil_awready s_axil_wready s_axil_bvalid s_axil_bresp* s_axil_arready s_axil_rvalid s_axil_rdata* s_axil_rresp*}]

# Chains 0 to 13 shift on clk and chains 14 and 15 on ctl_clk.
set core_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] test_mode scan_en}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13]}]
set control_scan_inputs [get_ports {scan_in[14] scan_in[15]}]
set control_scan_outputs [get_ports {scan_out[14] scan_out[15]}]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 3 $west_outputs
set_load 10 $east_outputs
set_load 5 $control_outputs
set_load 5 $core_scan_outputs
set_load 5 $control_scan_outputs

# CLK INTERFACES
# Budgets count from the mean clock arrival at the registers, once the tree is built.
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]

set_input_delay {*}$core_clock -max 450 $west_inputs
set_input_delay {*}$core_clock -min 0 $west_inputs
set_output_delay {*}$core_clock -max 450 $west_outputs
set_output_delay {*}$core_clock -min 0 $west_outputs

set_input_delay {*}$core_clock -max 550 $east_inputs
set_input_delay {*}$core_clock -min 0 $east_inputs
set_output_delay {*}$core_clock -max 550 $east_outputs
set_output_delay {*}$core_clock -min 0 $east_outputs

set core_scan_budget [expr {0.4 * $core_period}]
set_input_delay {*}$core_clock -max $core_scan_budget $core_scan_inputs
set_input_delay {*}$core_clock -min 0 $core_scan_inputs
set_output_delay {*}$core_clock -max $core_scan_budget $core_scan_outputs
set_output_delay {*}$core_clock -min 0 $core_scan_outputs

# CTL_CLK INTERFACES
set control_clock [at_mean_arrival ctl_clk]

set_input_delay {*}$control_clock -max 1100 $control_inputs
set_input_delay {*}$control_clock -min 0 $control_inputs
set_output_delay {*}$control_clock -max 1100 $control_outputs
set_output_delay {*}$control_clock -min 0 $control_outputs

set control_scan_budget [expr {0.4 * $control_period}]
set_input_delay {*}$control_clock -max $control_scan_budget $control_scan_inputs
set_input_delay {*}$control_clock -min 0 $control_scan_inputs
set_output_delay {*}$control_clock -max $control_scan_budget $control_scan_outputs
set_output_delay {*}$control_clock -min 0 $control_scan_outputs

# RESETS
# The reset pins are asynchronous to both clocks and end at two-flop synchronizers, so each
# is bounded to one period of its own clock in place of a port budget. The input delay of 0
# only gives the pin its clock.
set_input_delay {*}$core_clock 0 [get_ports rst_n]
# Asynchronous core reset, bounded to one core period without clock latency
set_max_delay -ignore_clock_latency $core_period -from [get_ports rst_n]
# Asynchronous core reset, no hold check at its synchronizer
set_false_path -hold -from [get_ports rst_n]

set_input_delay {*}$control_clock 0 [get_ports ctl_rst_n]
# Asynchronous control reset, bounded to one control period without clock latency
set_max_delay -ignore_clock_latency $control_period -from [get_ports ctl_rst_n]
# Asynchronous control reset, no hold check at its synchronizer
set_false_path -hold -from [get_ports ctl_rst_n]
