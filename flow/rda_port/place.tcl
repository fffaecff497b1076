source [file join [file dirname [info script]] .. read_design.tcl]
set_dont_use $::env(DONT_USE_CELLS)

# GLOBAL PLACEMENT
global_placement -timing_driven -density $::env(PLACE_DENSITY) -random_seed $::env(OR_SEED)

# SCAN CHAINS
source [file join [file dirname [info script]] .. scan_stitch.tcl]
global_placement -incremental -density $::env(PLACE_DENSITY) -random_seed $::env(OR_SEED)

# REPAIR
estimate_parasitics -placement
repair_design {*}$::env(REPAIR_DESIGN_ARGS)
detailed_placement
check_placement -verbose

# TIMING
estimate_parasitics -placement
source [file join [file dirname [info script]] .. reports.tcl]
source [file join [file dirname [info script]] .. checks.tcl]

write_db $::env(RESULTS_DIR)/placed.odb
write_def $::env(RESULTS_DIR)/placed.def
write_verilog $::env(RESULTS_DIR)/placed.v

# FUNCTIONAL NETLIST
# The same netlist without the scan outputs, which the RTL ties low, for the
# equivalence check in functional mode.
foreach port [get_ports scan_out*] {
  odb::dbBTerm_destroy [[ord::get_db_block] findBTerm [get_full_name $port]]
}
write_verilog $::env(RESULTS_DIR)/functional.v
