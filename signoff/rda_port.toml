include = "signoff/rda_port.limits.toml"
design = "designs/rda_port.json"

[files]
synth = "build/rda_port/synth/netlist.v"
def = "build/rda_port/final/final.def"
gds = "build/rda_port/final/final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/rda_port.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rda_port.shift.sdc"]

# PORT BUDGETS
[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# The lane words carry the top's 1.12 ns and its port buffer and wire. Core
# ports are registered on both sides, with the top's band register just
# north, so the outside takes 60% of the period in both modes.
[[timing.port]]
name = "rx*_data"
modes = ["func"]
input_ns = [0.0, 1.2]
against = "pin"

[[timing.port]]
name = ["cfg_*", "part_*", "stat_*", "scan_in", "scan_out"]
modes = ["func"]
input_pct = [0.0, 60.0]
output_pct = [0.0, 60.0]

[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0.0, 60.0]
output_pct = [0.0, 60.0]

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["u_buffer_*.wr_gray", "u_buffer_*.rd_gray"]
reason = "Gray-coded elastic buffer pointers, each through a two-flop synchronizer into the other clock"

[[crossing]]
scheme = "qualified"
from = ["u_buffer_*.g_row*.entry"]
reason = "elastic buffer words, read only behind the synchronized Gray write pointer"

[[crossing]]
scheme = "synchroniser"
from = ["u_framer_a.locked", "u_framer_b.locked"]
reason = "lane lock flags, synchronized into the core clock for stat_lock and PORT_STATUS"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "rxa_rst_n", "rxb_rst_n"]
modes = ["func"]
reason = "raw resets, each released through a reset synchronizer in every domain that it clears"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains stitched after placement"
