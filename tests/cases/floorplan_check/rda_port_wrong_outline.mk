export DESIGN_NAME = rda_port
export MODES = func shift

# FLOORPLAN
# The outline is frozen at the plan's figures: a core of 68.796 x 57.240 um
# (whole sites and row pairs), whose height makes the top's strip of
# partition row, band and SRAM row, and whose width holds the partition's
# cells with scan flops at the specification's 58%.
export CORE_WIDTH = 70.200
export CORE_HEIGHT = 57.240
export CORE_MARGIN = 1.08
export CORE_UTILIZATION = 58
export BAND_HEIGHT = 12

# PINS
# Lane pins on the south edge, lane a west of lane b; the rest north.
export IO_PLACER_V = M5
export IO_PLACER_H = M4
export PIN_LENGTH = 0.384
export SOUTH_WEST_PINS = rxa_rst_n rxa_data[15:8] rxa_clk rxa_data[7:0]
export SOUTH_EAST_PINS = rxb_rst_n rxb_data[15:8] rxb_clk rxb_data[7:0]
export NORTH_WEST_PINS = part_valid part_frame[3:0] part_range[7:0] part_chirp[5:0] part_i[31:0] part_q[31:0]
export NORTH_MIDDLE_PINS = core_rst_n core_clk stat_ready stat_lock[1:0] stat_chirp_lost
export NORTH_EAST_PINS = cfg_req cfg_write cfg_addr[3:0] cfg_wdata[31:0] cfg_ack cfg_rdata[31:0] scan_mode scan_en scan_in[2:0] scan_out[2:0]

# POWER GRID
# M1 and M2 rails under M5 straps; the straps are the supply pins.
export PDN_STRAP_LAYER = M5
export PDN_STRAP_WIDTH = 0.12
export PDN_STRAP_SPACING = 0.072
export PDN_STRAP_PITCH = 5.952
export PDN_STRAP_OFFSET = 1.5

# TAPS
export TAPCELL_DISTANCE = 25

# ROUTING
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M5

# SCAN
# One chain for each clock domain, in the order of the scan ports. Flops are
# stitched in rows of SCAN_BAND um, walked west to east and back, and each
# chain ends where its walk ends.
export SCAN_ENABLE = scan_en
export SCAN_CHAINS = rxa_clk rxb_clk core_clk
export SCAN_BAND = 10
export SCAN_WALK = rows
export SCAN_TURN = 0

# PLACEMENT
export PLACE_DENSITY = 0.68
export OR_SEED = 1

# REPORTS
# Endpoints within 5% of the core period are listed by unit.
export REPORT_SCENES = func_slow shift_slow
export REPORT_SLACK = 47

# CLOCK TREE
# Setup and hold are repaired at both corners from the tree on.
export CORNERS = slow fast
export PORT_BUFFER_CELL = BUFx2_ASAP7_75t_R
export CTS_WIRE_LAYER = M5
export CTS_BUF_LIST = BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L
export CTS_ROOT_BUF = BUFx12_ASAP7_75t_L
export SETUP_SLACK_MARGIN = 0
export HOLD_SLACK_MARGIN = 10
export STAGE_REPORT_SCENES = func_slow shift_slow func_fast shift_fast

# ROUTING
# Clocks keep to M4 and M5. Detailed routing starts only with every scene's
# worst slack above -ROUTE_SLACK_LIMIT ps after global route.
export MIN_CLOCK_ROUTING_LAYER = M4
export ROUTING_LAYER_ADJUSTMENT = 0.25
export ROUTE_SLACK_LIMIT = 10
export DETAILED_ROUTE_ITERATIONS = 64
