source [file join [file dirname [info script]] .. read_design.tcl]
set_dont_use $::env(DONT_USE_CELLS)

# WIRE ESTIMATE
# The top's long wires run east-west on M6 and north-south on M5 and M7,
# so signal wires are estimated with those layers' values, not with the
# platform's average over M2 to M7.
set_wire_rc -signal -layers $::env(ESTIMATE_LAYERS)

source [file join [file dirname [info script]] long_nets.tcl]

# REPAIR
# Wires that cross the strip need timing repair ahead of the clock tree.
estimate_parasitics -placement
repair_design {*}$::env(REPAIR_DESIGN_ARGS)
repair_timing -setup
detailed_placement

write_db $::env(RESULTS_DIR)/repaired.odb
