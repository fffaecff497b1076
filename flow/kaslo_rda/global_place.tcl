source [file join [file dirname [info script]] .. read_design.tcl]
set_dont_use $::env(DONT_USE_CELLS)

# GLOBAL PLACEMENT
# Timing-driven, at the slow corner in both modes. The partitions and SRAMs
# are fixed; the end units stay in their regions.
global_placement -timing_driven -density $::env(PLACE_DENSITY) -random_seed $::env(OR_SEED)

# SCAN CHAINS
source [file join [file dirname [info script]] scan_stitch.tcl]
global_placement -incremental -density $::env(PLACE_DENSITY) -random_seed $::env(OR_SEED)

write_db $::env(RESULTS_DIR)/global.odb
