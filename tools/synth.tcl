# LIBRARIES
foreach file $::env(LIB_FILES) {
  read_liberty $file
}
foreach file $::env(MACRO_LIB_FILES) {
  read_liberty $file
}
set_dont_use $::env(DONT_USE_CELLS)
set_thread_count $::env(NUM_CORES)

# REGISTERS
# Registers keep their names and polarity, so that the sign-off's register
# matching and the equivalence check can pair them with the RTL.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# DESIGN
set options [list -top $::env(DESIGN_NAME)]
foreach parameter $::env(VERILOG_TOP_PARAMS) {
  lappend options -parameter $parameter
}
foreach module $::env(SYNTH_BLACKBOXES) {
  lappend options -blackbox $module
}
read_rtl {*}$options {*}$::env(VERILOG_FILES)
read_sdc -read_dir $::env(SDC_INCLUDE_DIR) $::env(SDC_FILE)

# CLOCK GATES
# An instantiated gate whose enable synthesis finds constant would go, so all
# of them are held as the RTL places them (rda_clock_gate names its cell u_icg).
set gates [get_cells -hierarchical -quiet *.u_icg]
if {[llength $gates]} {
  set_dont_touch $gates
}

# SYNTHESIS
set out $::env(RESULTS_DIR)
synthesize -stages $out/stages

# RESULTS
report_results > $out/results.txt
report_cell_usage > $out/cell_usage.txt
report_estimate > $out/estimate.txt
write_netlist $out/netlist.v
