# CLOCKS
create_clock -name core_clk -period 941.2 [get_ports core_clk]
create_clock -name hclk -period 2500 [get_ports hclk]
for {set port 0} {$port < 8} {incr port} {
  foreach lane {a b} {
    create_clock -name phy${port}_rx${lane}_clk -period 3200 [get_ports phy${port}_rx${lane}_clk]
  }
}
set_clock_uncertainty -setup 28.3 [get_clocks core_clk]
set_clock_uncertainty -setup 75 [get_clocks hclk]
set_clock_uncertainty -setup 96 [get_clocks phy*_clk]
set_clock_uncertainty -hold 8 [all_clocks]

# TEST CONTROLS
# Functional mode holds scan and test mode off, as the interface requires.
set_case_analysis 0 [get_ports scan_mode]
# Functional mode holds the scan enable off, so flops take their data input.
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] kaslo_rda.common.sdc]
source /opt/signoff/sdc.tcl

# PHY LANES
# Lane words are timed from the recovered clock at the pin.
for {set port 0} {$port < 8} {incr port} {
  foreach lane {a b} {
    set words [get_ports phy${port}_rx${lane}_data*]
    set_input_delay -clock phy${port}_rx${lane}_clk -max 1120 $words
    set_input_delay -clock phy${port}_rx${lane}_clk -min 0 $words
  }
}

# STREAM AND STROBES
set core [at_mean_arrival core_clk]
set stream_inputs [get_ports {m_axis_tready strobe_frame_start}]
set stream_outputs [get_ports {m_axis_tdata* m_axis_tvalid m_axis_tlast strobe_chirp_done strobe_frame_done}]
set_input_delay {*}$core -max 376 $stream_inputs
set_input_delay {*}$core -min 0 $stream_inputs
set_output_delay {*}$core -max 376 $stream_outputs
set_output_delay {*}$core -min 0 $stream_outputs

# AHB-LITE
# hresetn's release is a bus input too. The bridge's HREADYOUT register reads
# it to tell an address phase inside the reset from one just after it.
set bus [at_mean_arrival hclk]
set bus_inputs [get_ports {hresetn ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hwdata* ahb_hready}]
set bus_outputs [get_ports {ahb_hreadyout ahb_hrdata* ahb_hresp}]
set_input_delay {*}$bus -max 1380 $bus_inputs
set_input_delay {*}$bus -min 0 $bus_inputs
set_output_delay {*}$bus -max 1380 $bus_outputs
set_output_delay {*}$bus -min 0 $bus_outputs

# SCAN PORTS
# Chains 2N and 2N+1 run on lane clocks of partition N, 16 to 18 on the core
# clock and 19 on hclk; each is timed on its own clock in both modes, with
# 60% of the period outside.
for {set port 0} {$port < 8} {incr port} {
  foreach lane {a b} chain [list [expr {2 * $port}] [expr {2 * $port + 1}]] {
    set clock [at_mean_arrival phy${port}_rx${lane}_clk]
    set_input_delay {*}$clock -max 1920 [get_ports "scan_in\[$chain\]"]
    set_input_delay {*}$clock -min 0 [get_ports "scan_in\[$chain\]"]
    set_output_delay {*}$clock -max 1920 [get_ports "scan_out\[$chain\]"]
    set_output_delay {*}$clock -min 0 [get_ports "scan_out\[$chain\]"]
  }
}
set core_chains [get_ports {scan_in[16] scan_in[17] scan_in[18]}]
set core_chain_outputs [get_ports {scan_out[16] scan_out[17] scan_out[18]}]
set_input_delay {*}$core -max 565 $core_chains
set_input_delay {*}$core -min 0 $core_chains
set_output_delay {*}$core -max 565 $core_chain_outputs
set_output_delay {*}$core -min 0 $core_chain_outputs
set_input_delay {*}$bus -max 1500 [get_ports {scan_in[19]}]
set_input_delay {*}$bus -min 0 [get_ports {scan_in[19]}]
set_output_delay {*}$bus -max 1500 [get_ports {scan_out[19]}]
set_output_delay {*}$bus -min 0 [get_ports {scan_out[19]}]
