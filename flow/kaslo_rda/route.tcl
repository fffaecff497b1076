source [file join [file dirname [info script]] .. read_design.tcl]
set ::clock_tree_built 1
source [file join [file dirname [info script]] scenes.tcl]
set_dont_use $::env(DONT_USE_CELLS)
set_thread_count $::env(NUM_CORES)

# GLOBAL ROUTE
# M6 and M7 carry every bus along the strip, so they keep more of their
# tracks than the lower layers. The bus layers that placement gave the long
# nets have passed to every repeater on them, and held to M6 and M7 those
# nets left 277,527 violations in detailed routing, so every net may now use
# every layer. The clock trunk alone stays on its layers.
set signal_nets [lmap net [[ord::get_db_block] getNets] { expr {[$net isSpecial] ? [continue] : [$net getName]} }]
source $::env(FREE_LAYERS_TCL)
set trunk_nets [lsearch -all -inline -glob $signal_nets clock_trunk_*]
source $::env(TRUNK_LAYERS_TCL)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLOCK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) $::env(ROUTING_LAYER_ADJUSTMENT)
set_global_routing_layer_adjustment $::env(BUS_LAYERS) $::env(BUS_LAYER_ADJUSTMENT)
global_route -congestion_report_file $::env(REPORTS_DIR)/congestion_first.rpt -verbose

# REPAIR ON ROUTES
# Repair here sizes the repeaters for the wires that the nets got, where
# repair on placement wires had left small ones. It raises the band's
# overflow, so it runs only where GLOBAL_ROUTE_REPAIR asks for it; the routed
# database is repaired again either way.
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
if {$::env(GLOBAL_ROUTE_REPAIR)} {
  repair_design {*}$::env(REPAIR_DESIGN_ARGS)
  repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN)
  repair_timing -hold -hold_margin $::env(ROUTE_HOLD_MARGIN)
  detailed_placement
  check_placement -verbose
  global_route -congestion_report_file $::env(REPORTS_DIR)/congestion.rpt -verbose
}

# ANTENNAS
# The kit's LEF has no antenna rules and no diode, so the check finds nothing.
# It stays so that a rule added later stops the stage here.
set antennas [check_antennas -report_file $::env(REPORTS_DIR)/antenna.rpt]
if {$antennas > 0} {
  error "$antennas nets break the antenna rules after global route"
}

# TIMING ON ROUTES
estimate_parasitics -global_routing
foreach scene {func_slow func_fast} {
  report_clock_latency -scenes $scene -include_internal_latency -digits 1 > $::env(REPORTS_DIR)/clock_latency_$scene.rpt
  report_clock_skew -scenes $scene -include_internal_latency -digits 1 > $::env(REPORTS_DIR)/clock_skew_$scene.rpt
}
set report [open $::env(REPORTS_DIR)/trunk.rpt w]
puts $report [format "%-24s %9s %9s" buffer "late (ps)" "early (ps)"]
foreach pin [get_pins clock_trunk_*/Y] {
  puts $report [format "%-24s %9.1f %9.1f" [get_full_name [get_property $pin instance]] \
    [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise]]
}
close $report
source $::env(FAILING_PATHS_TCL)
set ::env(REPORT_SCENES) $::env(STAGE_REPORT_SCENES)
source [file join [file dirname [info script]] .. reports.tcl]
report_design_area
write_db $::env(RESULTS_DIR)/global.odb
