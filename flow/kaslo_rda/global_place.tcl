source [file join [file dirname [info script]] .. read_design.tcl]
set_dont_use $::env(DONT_USE_CELLS)

# WIRE ESTIMATE
# The top's long wires run east-west on M6 and north-south on M5 and M7,
# so signal wires are estimated with those layers' values, not with the
# platform's average over M2 to M7.
set_wire_rc -signal -layers $::env(ESTIMATE_LAYERS)

# GLOBAL PLACEMENT
# Timing-driven, at the slow corner in both modes. The partitions and SRAMs
# are fixed; the end units stay in their regions.
global_placement -timing_driven -density $::env(PLACE_DENSITY) -random_seed $::env(OR_SEED)

# SCAN CHAINS
source [file join [file dirname [info script]] .. scan_stitch.tcl]
global_placement -incremental -density $::env(PLACE_DENSITY) -random_seed $::env(OR_SEED)

# REGIONS
# The regions only guide global placement. Legalization would take them as
# fences: it pulls the members' repair buffers, wherever their wires need
# them, into the region, and pushes the units' unnamed gates out of it.
set block [ord::get_db_block]
foreach group [$block getGroups] {
  foreach inst [$group getInsts] {
    $group removeInst $inst
  }
  odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
}

write_db $::env(RESULTS_DIR)/global.odb
