read_lef $::env(TECH_LEF)
foreach lef $::env(SC_LEF) {
  read_lef $lef
}
foreach lib $::env(VIEW_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(DESIGN_DB)

# CONSTRAINTS
# The views are written without the input driving cells, because the
# driving cell's delay would otherwise be counted into every arc and the
# top would read hold from the partition better than it is.
set out $::env(RESULTS_DIR)
set views [file join $out view_constraints]
file mkdir $views
foreach file [glob [file join $::env(SDC_DIR) $::env(PARTITION).*.sdc]] {
  set channel [open $file]
  set lines [split [read $channel] "\n"]
  close $channel
  set channel [open [file join $views [file tail $file]] w]
  puts -nonewline $channel [join [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell\s}] "\n"]
  close $channel
}
set ::clock_tree_built 1
read_sdc [file join $views $::env(PARTITION).func.sdc]
set_propagated_clock [all_clocks]
read_spef $::env(SPEF_FILE)

# VIEWS
# One corner a session, so that no view takes another corner's delays.
write_timing_model -library_name $::env(PARTITION)_$::env(VIEW_CORNER) -cell_name $::env(PARTITION) \
  [file join $out $::env(PARTITION)_$::env(VIEW_CORNER).lib]
if {$::env(VIEW_CORNER) eq "slow"} {
  write_abstract_lef -bloat_occupied_layers [file join $out $::env(PARTITION).lef]
}
