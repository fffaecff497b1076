# LIBRARIES
read_lef $::env(TECH_LEF)
foreach lef $::env(SC_LEF) {
  read_lef $lef
}
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
foreach lib [concat $::env(SLOW_LIB_FILES) $::env(ADDITIONAL_LIBS)] {
  read_liberty $lib
}

# DESIGN
if {[info exists ::env(DESIGN_DB)]} {
  read_db $::env(DESIGN_DB)
} else {
  read_verilog $::env(NETLIST)
  link_design $::env(DESIGN_NAME)
}

# MODES
# Every mode is timed at the slow corner, each in a scene of its own.
foreach mode $::env(MODES) {
  read_sdc -mode $mode [file join $::env(SDC_DIR) $::env(DESIGN_NAME).$mode.sdc]
}
foreach mode $::env(MODES) {
  define_scene ${mode}_slow -mode $mode -liberty [concat $::env(SLOW_LIB_FILES) $::env(ADDITIONAL_LIBS)]
}
source $::env(SET_RC_TCL)
