source [file join [file dirname [info script]] .. read_design.tcl]
set ::clock_tree_built 1
source [file join [file dirname [info script]] scenes.tcl]
set_dont_use $::env(DONT_USE_CELLS)
set_thread_count $::env(NUM_CORES)

# GLOBAL ROUTE
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLOCK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) $::env(ROUTING_LAYER_ADJUSTMENT)
global_route -congestion_report_file $::env(REPORTS_DIR)/congestion_first.rpt -verbose

# REPAIR ON ROUTES
estimate_parasitics -global_routing
repair_design {*}$::env(REPAIR_DESIGN_ARGS)
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
detailed_placement
check_placement -verbose
global_route -congestion_report_file $::env(REPORTS_DIR)/congestion.rpt -verbose

# ANTENNAS
# The kit's LEF has no antenna rules and no diode, so the check finds nothing.
# It stays so that a rule added later stops the stage here.
set antennas [check_antennas -report_file $::env(REPORTS_DIR)/antenna.rpt]
if {$antennas > 0} {
  error "$antennas nets break the antenna rules after global route"
}

# TIMING ON ROUTES
estimate_parasitics -global_routing
set ::env(REPORT_SCENES) $::env(STAGE_REPORT_SCENES)
source [file join [file dirname [info script]] .. reports.tcl]
report_clock_skew -digits 1 > $::env(REPORTS_DIR)/clock_skew_global.rpt
write_db $::env(RESULTS_DIR)/global.odb

# Detailed routing starts only on a route without overflow (global_route
# stops on one) and with setup and hold nearly met at every scene.
foreach scene $::env(STAGE_REPORT_SCENES) {
  foreach side {max min} {
    set slack [worst_slack -$side -scene $scene]
    if {$slack < -$::env(ROUTE_SLACK_LIMIT)} {
      error [format "worst %s slack at %s is %.1f ps after global route, under the limit of %g ps" \
        $side $scene $slack [expr {-$::env(ROUTE_SLACK_LIMIT)}]]
    }
  }
}

# FILL
# Fill and decap go in ahead of detailed routing, so that the router keeps
# its wires clear of the decaps' M1 shapes. Each gap takes fill of its
# neighbours' threshold flavour, so FILL_CELLS is offered in all three.
filler_placement [concat {*}[lmap cell $::env(FILL_CELLS) { lmap flavour {L R SL} { regsub {_R$} $cell _$flavour } }]]
global_connect
check_placement -verbose

# DETAILED ROUTE
detailed_route -output_drc $::env(REPORTS_DIR)/route_drc.rpt -droute_end_iter $::env(DETAILED_ROUTE_ITERATIONS) \
  -verbose 1
drt::check_drc -output_file $::env(REPORTS_DIR)/drc.rpt

write_db $::env(RESULTS_DIR)/routed.odb
write_def $::env(RESULTS_DIR)/routed.def
