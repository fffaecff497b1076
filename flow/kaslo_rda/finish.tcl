source [file join [file dirname [info script]] .. read_design.tcl]
set ::clock_tree_built 1
source [file join [file dirname [info script]] scenes.tcl]
set_thread_count $::env(NUM_CORES)
global_connect

# EXTRACTION
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(RESULTS_DIR)/final.spef
read_spef $::env(RESULTS_DIR)/final.spef

# Port budgets from the routed clock arrivals.
foreach mode $::env(MODES) {
  read_sdc -mode $mode [file join $::env(SDC_DIR) $::env(DESIGN_NAME).$mode.sdc]
  set_mode $mode
  set_propagated_clock [all_clocks]
}
set_mode [lindex $::env(MODES) 0]

# TIMING
report_clock_latency -digits 1 > $::env(REPORTS_DIR)/clock_latency.rpt
foreach scene $::env(STAGE_REPORT_SCENES) {
  report_clock_skew -scenes $scene -digits 1 > $::env(REPORTS_DIR)/clock_skew_$scene.rpt
}
set ::env(REPORT_SCENES) $::env(STAGE_REPORT_SCENES)
source [file join [file dirname [info script]] .. reports.tcl]
source [file join [file dirname [info script]] .. checks.tcl]
report_design_area
check_placement -verbose
drt::check_drc -output_file $::env(REPORTS_DIR)/drc.rpt

write_db $::env(RESULTS_DIR)/final.odb
write_def $::env(RESULTS_DIR)/final.def
write_verilog $::env(RESULTS_DIR)/final.v
write_verilog -remove_cells [concat $::env(TAP_CELL_NAME) FILLER* DECAP*] $::env(RESULTS_DIR)/final_logic.v
