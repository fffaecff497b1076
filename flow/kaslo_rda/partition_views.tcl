read_lef $::env(TECH_LEF)
foreach lef $::env(SC_LEF) {
  read_lef $lef
}
foreach lib $::env(VIEW_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(DESIGN_DB)

# CONSTRAINTS
# The view is written from the functional constraints without the input
# driving cells. A driver would be counted into every arc from an input pin,
# and the top drives these pins from its own cells anyway.
set out $::env(RESULTS_DIR)
foreach file [glob [file join $::env(SDC_DIR) $::env(PARTITION).*.sdc]] {
  set channel [open $file]
  set lines [split [read $channel] "\n"]
  close $channel
  set channel [open [file join $out [file tail $file]] w]
  puts -nonewline $channel [join [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell\s}] "\n"]
  close $channel
}
read_sdc [file join $out $::env(PARTITION).func.sdc]

# VIEW
source $::env(SET_RC_TCL)
estimate_parasitics -placement
write_timing_model -library_name $::env(PARTITION)_$::env(VIEW_CORNER) -cell_name $::env(PARTITION) \
  [file join $out $::env(PARTITION)_$::env(VIEW_CORNER).lib]
