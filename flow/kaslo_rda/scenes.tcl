# CORNERS
# Every mode is timed at each corner of CORNERS. The SRAMs and partitions
# join each corner with their own views, FAST_MACRO_LIBS at the fast one.
# A corner whose scenes stand is passed by, so this file can be sourced again.
set scenes [lmap scene [sta::scenes] { $scene name }]
foreach corner $::env(CORNERS) {
  if {"[lindex $::env(MODES) 0]_$corner" in $scenes} continue
  set libs [concat $::env([string toupper $corner]_LIB_FILES) $::env([string toupper $corner]_MACRO_LIBS)]
  # With scenes defined the timer wants one named for each library read, so
  # they are read under the first; define_scene then gives them their own.
  foreach lib $libs {
    read_liberty -corner [[lindex [sta::scenes] 0] name] $lib
  }
  foreach mode $::env(MODES) {
    define_scene ${mode}_$corner -mode $mode -liberty $libs
  }
}

# PORT BUDGETS
# Once the tree stands, the constraints are read again, so that the port
# delays count from the registers' mean clock arrival.
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  foreach mode $::env(MODES) {
    read_sdc -mode $mode [file join $::env(SDC_DIR) $::env(DESIGN_NAME).$mode.sdc]
    set_mode $mode
    set_propagated_clock [all_clocks]
  }
  set_mode [lindex $::env(MODES) 0]
}

# REPAIR AIM
source $::env(TIMING_AIM_TCL)
