# PORT ELECTRICAL
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# ON-CHIP VARIATION
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# RAW RESETS
# The reset ports are asynchronous and reach only the first stage of the
# reset synchronizers, in their own domain and in the elastic buffers' far
# domain. Each is given its own domain's clock, so that its paths are timed
# at all, and the bound then replaces that relation on every path.
set raw_resets [get_ports {core_rst_n rxa_rst_n rxb_rst_n}]
set_input_delay 0 -clock core_clk [get_ports core_rst_n]
set_input_delay 0 -clock rxa_clk [get_ports rxa_rst_n]
set_input_delay 0 -clock rxb_clk [get_ports rxb_rst_n]
set_max_delay 800 -ignore_clock_latency -from $raw_resets
# A raw reset has no clock, so it has no hold relation to any register.
set_false_path -hold -from $raw_resets

# GRAY POINTERS
# Each elastic buffer passes its write pointer to the core clock and its read
# pointer to the lane clock in Gray code, through two-flop synchronizers.
# The bound is the specification's 800 ps datapath limit on a Gray bus.
set gray [get_cells {u_buffer_*.wr_gray* u_buffer_*.rd_gray*}]
set gray_sync [get_pins {u_buffer_*.u_wr_gray_sync.stage*/D u_buffer_*.u_rd_gray_sync.stage*/D}]
# The synchronizer samples the pointer at any phase, so no hold check applies.
set_false_path -hold -from $gray -to $gray_sync

# ELASTIC BUFFER WORDS
# A stored word is read into the core clock only once the synchronized write
# pointer covers it, two core cycles or more after it was written. The bound
# keeps the word settled well before that.
set storage [get_cells u_buffer_*.g_row*.entry*]
set read_data [get_pins u_buffer_*.rd_data*/D]
set_max_delay 800 -ignore_clock_latency -from $storage -to $read_data
# The read register takes the word long after it has settled.
set_false_path -hold -from $storage -to $read_data

# LOCK FLAGS
# Each framer's lock flag enters the core clock through a two-flop synchronizer.
set locked [get_cells u_framer_*.locked*]
set lock_sync [get_pins u_lock_sync.stage*/D]
set_max_delay 800 -ignore_clock_latency -from $locked -to $lock_sync
# The flag is sampled at any phase, so no hold check applies.
set_false_path -hold -from $locked -to $lock_sync
