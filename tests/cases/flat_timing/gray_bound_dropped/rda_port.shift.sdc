# CLOCKS
# Every clock shifts at 100 MHz from its own port.
create_clock -name core_clk -period 10000 [get_ports core_clk]
create_clock -name rxa_clk -period 10000 [get_ports rxa_clk]
create_clock -name rxb_clk -period 10000 [get_ports rxb_clk]
set_clock_uncertainty -setup 300 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# TEST CONTROLS
# Shift mode holds test mode on, which keeps every synchronized reset released.
set_case_analysis 1 [get_ports scan_mode]
# Shift mode holds the scan enable on, so every flop takes its scan input.
set_case_analysis 1 [get_ports scan_en]

source [file join [file dirname [info script]] rda_port.common.sdc]
source /opt/signoff/sdc.tcl

# PORTS
# Each data port is timed on its own clock, with 60% of the shift period
# outside.
set rxa [at_mean_arrival rxa_clk]
set rxb [at_mean_arrival rxb_clk]
set core [at_mean_arrival core_clk]
set rxa_inputs [get_ports {rxa_data* scan_in[0]}]
set rxb_inputs [get_ports {rxb_data* scan_in[1]}]
set core_inputs [get_ports {cfg_req cfg_write cfg_addr* cfg_wdata* scan_in[2]}]
set core_outputs [get_ports {part_* cfg_ack cfg_rdata* stat_* scan_out[2]}]
set_input_delay {*}$rxa -max 6000 $rxa_inputs
set_input_delay {*}$rxa -min 0 $rxa_inputs
set_input_delay {*}$rxb -max 6000 $rxb_inputs
set_input_delay {*}$rxb -min 0 $rxb_inputs
set_input_delay {*}$core -max 6000 $core_inputs
set_input_delay {*}$core -min 0 $core_inputs
set_output_delay {*}$rxa -max 6000 [get_ports {scan_out[0]}]
set_output_delay {*}$rxa -min 0 [get_ports {scan_out[0]}]
set_output_delay {*}$rxb -max 6000 [get_ports {scan_out[1]}]
set_output_delay {*}$rxb -min 0 [get_ports {scan_out[1]}]
set_output_delay {*}$core -max 6000 $core_outputs
set_output_delay {*}$core -min 0 $core_outputs
