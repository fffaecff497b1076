read_lef $::env(TECH_LEF)
foreach lef $::env(SC_LEF) {
  read_lef $lef
}
foreach lib $::env(VIEW_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(DESIGN_DB)

# CONSTRAINTS
# As for the placed views, the input driving cells are left out. The clocks
# are propagated through the partition's own trees, so that the view carries
# their insertion delay and the small load of each tree's root.
set out $::env(RESULTS_DIR)
foreach file [glob [file join $::env(SDC_DIR) $::env(PARTITION).*.sdc]] {
  set channel [open $file]
  set lines [split [read $channel] "\n"]
  close $channel
  set channel [open [file join $out [file tail $file]] w]
  puts -nonewline $channel [join [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell\s}] "\n"]
  close $channel
}
set ::clock_tree_built 1
read_sdc [file join $out $::env(PARTITION).func.sdc]
set_propagated_clock [all_clocks]

# VIEW
source $::env(SET_RC_TCL)
set_wire_rc -clock -layer $::env(CTS_WIRE_LAYER)
estimate_parasitics -placement
write_timing_model -library_name $::env(PARTITION)_$::env(VIEW_CORNER) -cell_name $::env(PARTITION) \
  [file join $out $::env(PARTITION)_$::env(VIEW_CORNER).lib]
