source [file join [file dirname [info script]] .. read_design.tcl]
set_dont_use $::env(DONT_USE_CELLS)

# GLOBAL PLACEMENT
global_placement -timing_driven -density $::env(PLACE_DENSITY) -random_seed $::env(OR_SEED)

# SCAN CHAINS
source [file join [file dirname [info script]] .. scan_stitch.tcl]
global_placement -incremental -density $::env(PLACE_DENSITY) -random_seed $::env(OR_SEED)

# REPAIR
estimate_parasitics -placement
repair_design
detailed_placement
check_placement -verbose

# TIMING
estimate_parasitics -placement
source [file join [file dirname [info script]] .. reports.tcl]
source [file join [file dirname [info script]] .. checks.tcl]

write_db $::env(RESULTS_DIR)/placed.odb
write_def $::env(RESULTS_DIR)/placed.def
write_verilog $::env(RESULTS_DIR)/placed.v
