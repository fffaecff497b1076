# PORT ELECTRICAL
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# ON-CHIP VARIATION
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# The SRAM has a typical view only, so its own delays take 10% each way.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_256x256]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram7_256x256]

# RAW RESETS
# The core and lane reset ports are asynchronous. core_rst_n reaches the
# top's reset synchronizers and the partitions' core_rst_n pins, each lane
# reset only its partition's pin. Each is given its own domain's clock, so
# that its paths are timed at all, and the bound then replaces that relation
# on every path. hresetn is released synchronously to hclk, as AHB-Lite
# requires, and is timed as a bus input in each mode's constraints.
set raw_resets [get_ports {core_rst_n phy*_rst_n}]
set_input_delay 0 -clock core_clk [get_ports core_rst_n]
for {set port 0} {$port < 8} {incr port} {
  foreach lane {a b} {
    set_input_delay 0 -clock phy${port}_rx${lane}_clk [get_ports phy${port}_rx${lane}_rst_n]
  }
}
set_max_delay 800 -ignore_clock_latency -from $raw_resets
# A raw reset has no clock, so it has no hold relation to any register.
set_false_path -hold -from $raw_resets

# BRIDGE HANDSHAKE
# The request level crosses from hclk into the core clock, and the answer and
# core-ready levels back into hclk, each through a two-flop synchronizer.
set to_core [get_cells *.request_h*]
set to_bus [get_cells {*.answer_c* *.ready_c*}]
set_max_delay 800 -ignore_clock_latency -from $to_core -to [get_clocks core_clk]
set_max_delay 800 -ignore_clock_latency -from $to_bus -to [get_clocks hclk]
# The synchronizers sample the levels at any phase, so no hold check applies.
set_false_path -hold -from $to_core -to [get_clocks core_clk]
set_false_path -hold -from $to_bus -to [get_clocks hclk]

# The bridge's hclk reset clears its core side through a two-flop
# synchronizer in the core clock, bounded and free of hold as the levels are.
set bus_reset [get_cells u_hclk_reset.stage2*]
set_max_delay 800 -ignore_clock_latency -from $bus_reset -to [get_clocks core_clk]
set_false_path -hold -from $bus_reset -to [get_clocks core_clk]

# BRIDGE DATA
# Address, write data and direction are held in hclk from the address phase
# until the answer returns, and the read data in the core clock until the
# request falls; each side samples them only after its synchronized level.
set held_bus [get_cells {*.addr_h* *.write_h* *.wdata_h*}]
set held_core [get_cells *.rdata_c*]
set_max_delay 800 -ignore_clock_latency -from $held_bus -to [get_clocks core_clk]
set_max_delay 800 -ignore_clock_latency -from $held_core -to [get_clocks hclk]
# The held words are stable for cycles around the sampling edge.
set_false_path -hold -from $held_bus -to [get_clocks core_clk]
set_false_path -hold -from $held_core -to [get_clocks hclk]
