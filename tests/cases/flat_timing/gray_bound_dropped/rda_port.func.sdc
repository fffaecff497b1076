# CLOCKS
create_clock -name core_clk -period 941.2 [get_ports core_clk]
create_clock -name rxa_clk -period 3200 [get_ports rxa_clk]
create_clock -name rxb_clk -period 3200 [get_ports rxb_clk]
set_clock_uncertainty -setup 28.3 [get_clocks core_clk]
set_clock_uncertainty -setup 96 [get_clocks {rxa_clk rxb_clk}]
set_clock_uncertainty -hold 8 [all_clocks]

# TEST CONTROLS
# Functional mode holds scan and test mode off, as the interface requires.
set_case_analysis 0 [get_ports scan_mode]
# Functional mode holds the scan enable off, so flops take their data input.
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] rda_port.common.sdc]
source /opt/signoff/sdc.tcl

# LANE PORTS
# Lane words are timed from the recovered clock at the pin. The top adds its
# own input budget of 1120 ps and up to 80 ps of port buffer and wire before
# the partition's south edge.
set_input_delay -clock rxa_clk -max 1200 [get_ports rxa_data*]
set_input_delay -clock rxa_clk -min 0 [get_ports rxa_data*]
set_input_delay -clock rxb_clk -max 1200 [get_ports rxb_data*]
set_input_delay -clock rxb_clk -min 0 [get_ports rxb_data*]

# CORE PORTS
# Every core-clock port is registered on both sides: the top's band registers
# sit just north of the partition. The outside takes 60% of the period (565 ps)
# for its register, band wire and port buffer; the partition keeps 376 ps
# between its pin and its own register.
set core [at_mean_arrival core_clk]
set core_inputs [get_ports {cfg_req cfg_write cfg_addr* cfg_wdata*}]
set core_outputs [get_ports {part_* cfg_ack cfg_rdata* stat_*}]
set_input_delay {*}$core -max 565 $core_inputs
set_input_delay {*}$core -min 0 $core_inputs
set_output_delay {*}$core -max 565 $core_outputs
set_output_delay {*}$core -min 0 $core_outputs

# SCAN PORTS
# Each chain is timed on its own clock in both modes, with 60% of the period
# outside, as for the core ports.
set rxa [at_mean_arrival rxa_clk]
set rxb [at_mean_arrival rxb_clk]
set_input_delay {*}$rxa -max 1920 [get_ports {scan_in[0]}]
set_input_delay {*}$rxa -min 0 [get_ports {scan_in[0]}]
set_output_delay {*}$rxa -max 1920 [get_ports {scan_out[0]}]
set_output_delay {*}$rxa -min 0 [get_ports {scan_out[0]}]
set_input_delay {*}$rxb -max 1920 [get_ports {scan_in[1]}]
set_input_delay {*}$rxb -min 0 [get_ports {scan_in[1]}]
set_output_delay {*}$rxb -max 1920 [get_ports {scan_out[1]}]
set_output_delay {*}$rxb -min 0 [get_ports {scan_out[1]}]
set_input_delay {*}$core -max 565 [get_ports {scan_in[2]}]
set_input_delay {*}$core -min 0 [get_ports {scan_in[2]}]
set_output_delay {*}$core -max 565 [get_ports {scan_out[2]}]
set_output_delay {*}$core -min 0 [get_ports {scan_out[2]}]
