source [file join [file dirname [info script]] .. read_design.tcl]
set ::clock_tree_built 1
source [file join [file dirname [info script]] scenes.tcl]
set_thread_count $::env(NUM_CORES)

# FILL
# Fill and decap go in ahead of detailed routing, so that the router keeps
# its wires clear of the decaps' M1 shapes.
filler_placement [concat {*}[lmap cell $::env(FILL_CELLS) { lmap flavour {L R SL} { regsub {_R$} $cell _$flavour } }]]
global_connect
check_placement -verbose

# DETAILED ROUTE
detailed_route -output_drc $::env(REPORTS_DIR)/route_drc.rpt -droute_end_iter $::env(DETAILED_ROUTE_ITERATIONS) \
  -verbose 1
drt::check_drc -output_file $::env(REPORTS_DIR)/drc.rpt

write_db $::env(RESULTS_DIR)/routed.odb
write_def $::env(RESULTS_DIR)/routed.def
