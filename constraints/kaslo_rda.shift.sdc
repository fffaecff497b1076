# CLOCKS
# Every clock shifts at 100 MHz from its own port.
create_clock -name core_clk -period 10000 [get_ports core_clk]
create_clock -name hclk -period 10000 [get_ports hclk]
for {set port 0} {$port < 8} {incr port} {
  foreach lane {a b} {
    create_clock -name phy${port}_rx${lane}_clk -period 10000 [get_ports phy${port}_rx${lane}_clk]
  }
}
set_clock_uncertainty -setup 300 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# TEST CONTROLS
# Shift mode holds test mode on, which keeps every synchronized reset released.
set_case_analysis 1 [get_ports scan_mode]
# Shift mode holds the scan enable on, so every flop takes its scan input.
set_case_analysis 1 [get_ports scan_en]

source [file join [file dirname [info script]] kaslo_rda.common.sdc]
source /opt/signoff/sdc.tcl

# PORTS
# Each data port is timed on its own clock, with 60% of the shift period
# outside.
for {set port 0} {$port < 8} {incr port} {
  foreach lane {a b} chain [list [expr {2 * $port}] [expr {2 * $port + 1}]] {
    set clock [at_mean_arrival phy${port}_rx${lane}_clk]
    set inputs [get_ports [list phy${port}_rx${lane}_data* "scan_in\[$chain\]"]]
    set_input_delay {*}$clock -max 6000 $inputs
    set_input_delay {*}$clock -min 0 $inputs
    set_output_delay {*}$clock -max 6000 [get_ports "scan_out\[$chain\]"]
    set_output_delay {*}$clock -min 0 [get_ports "scan_out\[$chain\]"]
  }
}
set core [at_mean_arrival core_clk]
set core_inputs [get_ports {m_axis_tready strobe_frame_start scan_in[16] scan_in[17] scan_in[18]}]
set core_outputs [get_ports {m_axis_tdata* m_axis_tvalid m_axis_tlast strobe_chirp_done strobe_frame_done
  scan_out[16] scan_out[17] scan_out[18]}]
set_input_delay {*}$core -max 6000 $core_inputs
set_input_delay {*}$core -min 0 $core_inputs
set_output_delay {*}$core -max 6000 $core_outputs
set_output_delay {*}$core -min 0 $core_outputs
set bus [at_mean_arrival hclk]
set bus_inputs [get_ports {hresetn ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hwdata* ahb_hready scan_in[19]}]
set bus_outputs [get_ports {ahb_hreadyout ahb_hrdata* ahb_hresp scan_out[19]}]
set_input_delay {*}$bus -max 6000 $bus_inputs
set_input_delay {*}$bus -min 0 $bus_inputs
set_output_delay {*}$bus -max 6000 $bus_outputs
set_output_delay {*}$bus -min 0 $bus_outputs
