source [file join [file dirname [info script]] .. read_design.tcl]
source [file join [file dirname [info script]] scenes.tcl]
set_dont_use $::env(DONT_USE_CELLS)
set_thread_count $::env(NUM_CORES)

# PORT BUFFERS
# Every switching port meets a buffer of its own, which the top can time and
# drive alike on each copy. Clock inputs and the case-analysis ports keep the
# trees that they have.
buffer_ports -inputs -outputs -buffer_cell $::env(PORT_BUFFER_CELL)
# Repair would take the port buffers out again as needless, so they are held.
foreach bterm [[ord::get_db_block] getBTerms] {
  foreach iterm [[$bterm getNet] getITerms] {
    if {[[$iterm getMTerm] getMaster] eq [[ord::get_db] findMaster $::env(PORT_BUFFER_CELL)]} {
      set_dont_touch [get_cells [[$iterm getInst] getName]]
    }
  }
}
detailed_placement

# CLOCK WIRES
# The platform's clock wire values are those of the lower metals; the tree is
# estimated on M5, which carries it.
set_wire_rc -clock -layer $::env(CTS_WIRE_LAYER)
estimate_parasitics -placement

# CLOCK TREES
clock_tree_synthesis -buf_list $::env(CTS_BUF_LIST) -root_buf $::env(CTS_ROOT_BUF)
set ::clock_tree_built 1
source [file join [file dirname [info script]] scenes.tcl]
estimate_parasitics -placement
report_cts -out_file $::env(REPORTS_DIR)/cts.rpt
report_clock_latency -digits 1 > $::env(REPORTS_DIR)/clock_latency_tree.rpt
report_clock_skew -digits 1 > $::env(REPORTS_DIR)/clock_skew_tree.rpt

# REPAIR
repair_design {*}$::env(REPAIR_DESIGN_ARGS)
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
detailed_placement
check_placement -verbose

# TIMING
estimate_parasitics -placement
report_clock_latency -digits 1 > $::env(REPORTS_DIR)/clock_latency.rpt
report_clock_skew -digits 1 > $::env(REPORTS_DIR)/clock_skew.rpt
report_clock_skew -hold -digits 1 >> $::env(REPORTS_DIR)/clock_skew.rpt
set ::env(REPORT_SCENES) $::env(STAGE_REPORT_SCENES)
source [file join [file dirname [info script]] .. reports.tcl]
source [file join [file dirname [info script]] .. checks.tcl]
report_design_area

write_db $::env(RESULTS_DIR)/cts.odb
write_def $::env(RESULTS_DIR)/cts.def
