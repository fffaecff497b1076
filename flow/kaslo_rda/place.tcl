source [file join [file dirname [info script]] .. read_design.tcl]
set_dont_use $::env(DONT_USE_CELLS)

# WIRE ESTIMATE
set_wire_rc -signal -layers $::env(ESTIMATE_LAYERS)

# SECOND REPAIR
# The first repair starts far from the target and takes few steps; a new
# session from the legal placement closes what is then within reach.
estimate_parasitics -placement
repair_timing -setup -setup_margin $::env(PLACE_SETUP_MARGIN)
detailed_placement
check_placement -verbose

# TIMING
estimate_parasitics -placement
source [file join [file dirname [info script]] .. reports.tcl]
source [file join [file dirname [info script]] .. checks.tcl]
source [file join [file dirname [info script]] place_reports.tcl]

write_db $::env(RESULTS_DIR)/placed.odb
write_def $::env(RESULTS_DIR)/placed.def
write_verilog $::env(RESULTS_DIR)/placed.v
