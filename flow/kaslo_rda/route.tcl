source [file join [file dirname [info script]] .. read_design.tcl]
set ::clock_tree_built 1
source [file join [file dirname [info script]] scenes.tcl]
set_dont_use $::env(DONT_USE_CELLS)
set_thread_count $::env(NUM_CORES)

# GLOBAL ROUTE
# A route that ends with overflow is kept, so that its congestion can be read.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLOCK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) $::env(ROUTING_LAYER_ADJUSTMENT)
global_route -congestion_report_file $::env(REPORTS_DIR)/congestion.rpt -allow_congestion -verbose

# TIMING ON ROUTES
estimate_parasitics -global_routing
foreach scene {func_slow func_fast} {
  report_clock_latency -scenes $scene -include_internal_latency -digits 1 > $::env(REPORTS_DIR)/clock_latency_$scene.rpt
  report_clock_skew -scenes $scene -include_internal_latency -digits 1 > $::env(REPORTS_DIR)/clock_skew_$scene.rpt
}
set report [open $::env(REPORTS_DIR)/trunk.rpt w]
puts $report [format "%-16s %9s %9s" buffer "late (ps)" "early (ps)"]
foreach pin [get_pins clock_trunk_*/Y] {
  puts $report [format "%-16s %9.1f %9.1f" [get_full_name [get_property $pin instance]] \
    [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise]]
}
close $report
set ::env(REPORT_SCENES) $::env(STAGE_REPORT_SCENES)
source [file join [file dirname [info script]] .. reports.tcl]
report_design_area

write_db $::env(RESULTS_DIR)/global.odb
write_guides $::env(RESULTS_DIR)/route.guide
