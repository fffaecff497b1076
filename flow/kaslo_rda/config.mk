export DESIGN_NAME = kaslo_rda
export MODES = func shift

# FLOORPLAN
# The core is frozen at the plan's outline: the port buffer rows, the
# partition row, the band and the SRAM row high (CORE_HEIGHT), and
# CORE_WIDTH wide, which held both levels' cells and the SRAMs at
# TOP_UTILIZATION at the netlist's freeze. The port buffer rows lie in what
# was the die's south margin, so the die is unchanged. Of their six rows the
# two lowest stand clear of the partitions' halo and take the buffers.
export CORE_WIDTH = 928.476
export CORE_HEIGHT = 157.14
export PORT_BUFFER_ROWS = 6
export TOP_UTILIZATION = 52
export CORE_MARGIN = 2.16
export BAND_HEIGHT = 12
export PARTITION_COUNT = 8
export CHANNEL_MAX = 12
export CHANNEL_MIN = 3
export PIN_CHANNEL = 12
export REGION_WIDTH_MIN = 40

# The SRAMs of a bank stand as facing pairs (MY west, R0 east), their pins
# towards a channel between them, and the pairs stand back to back. The
# rest of the row is split between the two logic regions.
export SRAMS_PER_BANK = 4
export BANKS = 4
export MACRO_HALO = 1
export WEST_REGION_SHARE = 0.4

# Placement regions by the start of instance names: the end units, and in
# the band each port's bus stage and register-bus stage (N is the port) and
# each bank (B is the bank). The per-bank and per-port copies of the strip
# stages belong to no region, so that each stands between its two ends.
export WEST_REGION_UNITS = u_fft_a.
export EAST_REGION_UNITS = u_fft_b. u_frame_ctrl. u_axis_out. u_ahb_bridge. u_regs. u_cfg_east.
export PORT_REGION_UNITS = g_port_bus?N?. g_port_cfg?N?.
export BANK_REGION_UNITS = g_bank?B?.

# Sites of the clock trunk's buffers in the band: a root and four levels
# of taps, sixteen leaves.
export TRUNK_LEVELS = 4
export TRUNK_SITE_WIDTH = 2.16

# PINS
# Lane pins stand south, under the partition pins that they feed. The core
# clock and reset are at the middle of the north edge, the stream, strobes
# and AHB-Lite above the east region. Each scan port stands on the north
# edge near the flops at its end of the chain: the lane chains above their
# partition, chains 16 and 17 from partitions 0 and 4 to the west and east
# regions, chain 18 in the middle and the hclk chain 19 in the east. The
# FIRST pins of a partition lead its span. scan_in[16] stands at the west
# end of partition 1's span, beside bank 0's second pin channel, whose rows
# can carry its buffers down to partition 0's pin: above partition 0 it
# stood over an SRAM, and its wire ran 165 um and missed setup at SS by
# 51.8 ps in the build of ac1cbec.
export IO_PLACER_V = M5
export PIN_LENGTH = 0.384
export NORTH_MIDDLE_PINS = scan_mode scan_en scan_in[18] core_rst_n core_clk scan_out[18]
export NORTH_WEST_PINS = scan_out[16]
export NORTH_EAST_PINS = strobe_frame_start strobe_chirp_done strobe_frame_done m_axis_tvalid m_axis_tready m_axis_tlast m_axis_tdata[63:0] hclk hresetn ahb_hsel ahb_haddr[11:0] ahb_htrans[1:0] ahb_hwrite ahb_hsize[2:0] ahb_hready ahb_hwdata[31:0] ahb_hreadyout ahb_hresp ahb_hrdata[31:0] scan_in[19] scan_out[19] scan_out[17]
export NORTH_PARTITION_PINS = scan_in[2N] scan_out[2N] scan_in[2N+1] scan_out[2N+1]
export NORTH_PARTITION_1_FIRST_PINS = scan_in[16]
export NORTH_PARTITION_4_PINS = scan_in[17]

# WIRING
# Horizontal buses on M6 at every vertical cut: each port's partials to every
# bank, each FFT unit's writes to its two banks, readout's addresses to all,
# each bank's read data to its FFT unit and readout, and the register bus.
export BUS_LAYER = M6
export PORT_BUS_BITS = 83
export FFT_WRITE_BITS = 268
export READOUT_CONTROL_BITS = 12
export BANK_READ_BITS = 256
export CFG_BUS_BITS = 74

# POWER GRID
# M1 and M2 rails, M5 straps in the logic regions, M6 straps along the strip
# over partitions and SRAMs, and M7 straps, which are the supply pins. The
# partitions' M5 pins and the SRAMs' M4 rails (through M5 straps) join M6.
# M6 carries the buses along the strip, so its straps are kept sparse: a
# pair every 8.64 um takes 8% of its tracks. The drop gathers on the rails
# of the dense bank logic in the pin channels, which M5 straps at half the
# partition's pitch relieve.
export PDN_M5_PITCH = 2.976
export PDN_M6_WIDTH = 0.288
export PDN_M6_PITCH = 8.64
# The M6 straps keep their place over the partitions below the port buffer
# rows, clear of the partitions' south pins (1.5 um above the partition row).
export PDN_M6_OFFSET = 3.12
export PDN_M7_WIDTH = 0.544
export PDN_M7_PITCH = 10.8

# The drop estimate after placement takes each SRAM at the specification's
# 3 mW and each partition at an estimate of its own power.
export SUPPLY_VOLTS = 0.63
export SRAM_POWER_MW = 3
export PARTITION_POWER_MW = 10

# PORT BUFFERS
# Lane data and resets are buffered in the rows under the partitions,
# straight above their pins.
export PORT_BUFFER_CELL = BUFx4_ASAP7_75t_R
export LANE_PORTS = phy*_rx?_data* phy*_rx?_rst_n

# LONG NETS
# Repeaters planned on every net that runs farther than REPEATER_SPACING
# from its driver along the strip, at that spacing.
export REPEATER_SPACING = 150
export REPEATER_CELL = BUFx6f_ASAP7_75t_R

# CORE RESET
# The raw core reset's repeaters along the band.
export RESET_PORT = core_rst_n
export RESET_REPEATER = BUFx12f_ASAP7_75t_R
export RESET_SYNCHRONIZER = u_core_reset.

# SCAN ENABLE
# The enable's chain along the band and its tree below each repeater.
export ENABLE_CLUSTER = 15
export ENABLE_CLUSTER_LOADS = 24
export ENABLE_LEAF_BUFFER = BUFx6f_ASAP7_75t_R
export ENABLE_GROUP = 45
export ENABLE_GROUP_LOADS = 12
export ENABLE_GROUP_BUFFER = BUFx12f_ASAP7_75t_R

# TAPS
export TAPCELL_DISTANCE = 25

# ROUTING
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# SCAN
# Chains in the order of the scan ports, each a comma-separated list of
# partition chains (u_port0/2 runs from u_port0's scan_in[2] to its
# scan_out[2]) and a clock whose flops follow them. Chains 0 to 15 are the
# partitions' lane chains. Chains 16 and 17 run through the core chains of
# partitions 0 to 3 and 4 to 7 and then through the top's core flops at the
# west and east ends of the strip, and chain 18 takes the core flops between
# them. A clock's chains take consecutive parts of its walk, in the order of
# their scan outputs along it, so that they come out about equally long with
# each partition chain counted at its flop count. The top's flops are
# stitched in columns of SCAN_BAND um, walked south to north and back, and
# each part is turned to end at the flop nearest its scan output.
export SCAN_ENABLE = scan_en
export SCAN_BAND = 10
export SCAN_WALK = columns
export SCAN_TURN = 1
export SCAN_CHAINS = u_port0/0 u_port0/1 u_port1/0 u_port1/1 u_port2/0 u_port2/1 u_port3/0 u_port3/1 u_port4/0 u_port4/1 u_port5/0 u_port5/1 u_port6/0 u_port6/1 u_port7/0 u_port7/1 u_port0/2,u_port1/2,u_port2/2,u_port3/2,core_clk u_port4/2,u_port5/2,u_port6/2,u_port7/2,core_clk core_clk hclk

# PLACEMENT
export PLACE_DENSITY = 0.6
export ESTIMATE_LAYERS = M6 M5
export OR_SEED = 1

# REPORTS
# Endpoints within 5% of the core period are listed by unit, and the wires
# across the strip are counted every CUT_STEP um.
export REPORT_SCENES = func_slow shift_slow
export REPORT_SLACK = 47
export CUT_STEP = 10

# CLOCK TREE
# The core clock's trunk is one TRUNK_BUFFER a site, TRUNK_ROOT_BUFFER on the
# first TRUNK_ROOT_LEVELS levels and at the pin. The taps, the clock gates'
# outputs and hclk get trees from CTS_BUF_LIST, estimated on M5.
# Light leaves are delayed to within LEAF_BALANCE ps of the latest. SRAM
# clock pins are hung SRAM_CLOCK_LEAD ps ahead of the registers that drive
# them. Setup and hold are repaired at both corners from the tree on.
export CORNERS = slow fast
export TRUNK_BUFFER = BUFx16f_ASAP7_75t_L
export TRUNK_ROOT_BUFFER = BUFx24_ASAP7_75t_L
export TRUNK_ROOT_LEVELS = 2
# The trunk runs on TRUNK_LAYERS, with a repeater every
# TRUNK_REPEATER_SPACING um on the branches above the leaves. On M5 a 60 um
# stage took 40 ps in the build of 54df8fc, about 30 ps of it the buffer.
# At about 12 ohm/um, 120 um of wire adds about 25 ps, so one 120 um stage
# takes about 55 ps where two 60 um stages took 80 ps.
export TRUNK_LAYERS = M6-M7
export TRUNK_REPEATER_SPACING = 120
export SRAM_MASTER = fakeram7_256x256
export CLOCK_GATE_MASTER = ICGx1_ASAP7_75t_R
export LANE_CLOCK_BUFFER = BUFx4_ASAP7_75t_L
export CTS_WIRE_LAYER = M5
export CTS_BUF_LIST = BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L
export CTS_ROOT_BUF = BUFx12_ASAP7_75t_L
export SRAM_CLOCK_LEAD = 70
export LEAF_BALANCE = 20
export LEAF_DELAY_BUFFER = BUFx8_ASAP7_75t_L
export SETUP_SLACK_MARGIN = 0
# Setup slack that repair before the tree aims for above the period. In
# trial T18 the placement estimate met timing by 23 ps while the global
# routes missed by up to 849 ps, mostly in small repeaters sized for the
# estimate's wires. 200 ps here (T19a) took the global-route miss to -590 ps,
# but with repair on the global routes as well (T20c) it did worse than that
# repair alone (TNS -29.4 ns against -7.2 ns, 10,271 tracks of overflow
# against 7,884), so it is left at 0.
export PLACE_SETUP_MARGIN = 0
export HOLD_SLACK_MARGIN = 10
export STAGE_REPORT_SCENES = func_slow shift_slow func_fast shift_fast

# GLOBAL ROUTE
# Clocks keep to M4 and above. The bus layers give up fewer tracks to the
# detailed router's margin than the layers below them. At placement, nets
# that span more than LONG_NET_LENGTH um of the strip are estimated on the
# bus layers.
export MIN_CLOCK_ROUTING_LAYER = M4
export ROUTING_LAYER_ADJUSTMENT = 0.25
export LONG_NET_LENGTH = 100
export BUS_LAYERS = M6-M7
export BUS_LAYER_ADJUSTMENT = 0.15
# Repair on the global routes sizes repeaters for the wires that the nets
# get: in trial T20b it took the worst setup at global route from about
# -850 ps to -202.3 ps, and the routed top to -40.7 ps on 8 endpoints, for
# 7,884 tracks of overflow (3,748 without), which detailed routing cleared.
export GLOBAL_ROUTE_REPAIR = 1
export ROUTE_HOLD_MARGIN = 15

# DETAILED ROUTE AND REPAIR
export DETAILED_ROUTE_ITERATIONS = 64
# The build of ac1cbec left 352 nets under routing markers, and the ECO's
# reroute rounds took them to 117, 79, 61 and then none, in five rounds.
export REROUTE_ROUNDS = 8
export ECO_ROUNDS = 16
# The router's extraction prices most nets quickly, and in the build of
# ac1cbec it put port 6's west valid into bank 0's gate at +1.9 ps, where the
# sign-off's found -18.3 ps, so the repair on the routed layout aims 20 ps
# above the period.
export ROUTE_SETUP_MARGIN = 20
# The ECO sizes the cells of up to CRITICAL_PATHS paths that miss it.
export CRITICAL_PATHS = 50
export PORT_SKEW_BOUND = 25
export PORT_DELAY_STEP = 18
# Drivers of pins over DRIVER_SLEW ps at the slow corner are sized up, 30 ps
# under the library's 320 ps, where the two extractions differed by up to
# 27 ps in the build of ac1cbec.
export DRIVER_SLEW = 290
export DRIVER_BUFFER = BUFx6f_ASAP7_75t_R
export DRIVER_BUFFER_BELOW = 4
