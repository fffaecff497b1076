###############################################################################
# Created by write_sdc
###############################################################################
current_design rda_port
###############################################################################
# Timing Constraints
###############################################################################
create_clock -name core_clk -period 941.2000 [get_ports {core_clk}]
set_clock_uncertainty -setup 28.3000 core_clk
set_clock_uncertainty -hold 8.0000 core_clk
set_propagated_clock [get_clocks {core_clk}]
create_clock -name rxa_clk -period 3200.0000 [get_ports {rxa_clk}]
set_clock_uncertainty -setup 96.0000 rxa_clk
set_clock_uncertainty -hold 8.0000 rxa_clk
set_propagated_clock [get_clocks {rxa_clk}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_tracker.z[2]$_DFFE_PP_/CLK}] [get_ports {cfg_req}]
set_input_delay 565.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_tracker.z[2]$_DFFE_PP_/CLK}] [get_ports {cfg_req}]
set_input_delay 0.0000 -clock [get_clocks {rxa_clk}] -min -add_delay [get_ports {rxa_data[0]}]
set_input_delay 1120.0000 -clock [get_clocks {rxa_clk}] -max -add_delay [get_ports {rxa_data[0]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_tracker.z[2]$_DFFE_PP_/CLK}] [get_ports {part_valid}]
set_output_delay -clock [get_clocks {core_clk}] -max -add_delay\
    [expr {565.0000 + [::mean_clock_arrival core_clk]}] [get_ports {part_valid}]
set_max_delay -ignore_clock_latency\
    -from [list [get_cells {u_buffer_a.g_row[0].entry[0]$_DFFE_PP_}]\
           [get_cells {u_buffer_a.g_row[0].entry[1]$_DFFE_PP_}]]\
    -to [get_clocks {core_clk}] 800.0000
set_false_path -hold\
    -from [list [get_cells {u_buffer_a.g_row[0].entry[0]$_DFFE_PP_}]\
           [get_cells {u_buffer_a.g_row[0].entry[1]$_DFFE_PP_}]]\
    -to [get_clocks {core_clk}]
###############################################################################
# Environment
###############################################################################
set_load -pin_load 4.0000 [get_ports {part_valid}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {cfg_req}]
set_case_analysis 0 [get_ports {scan_en}]
set_case_analysis 0 [get_ports {scan_mode}]
set_timing_derate -early 0.9500
set_timing_derate -late 1.0500
