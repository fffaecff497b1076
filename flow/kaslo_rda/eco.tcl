source [file join [file dirname [info script]] .. read_design.tcl]
set ::clock_tree_built 1
source [file join [file dirname [info script]] scenes.tcl]
set_dont_use $::env(DONT_USE_CELLS)
set_thread_count $::env(NUM_CORES)

# ROUTING MARKERS
# Every net that a marker names is ripped up and routed again.
proc reroute_marked {report} {
  set block [ord::get_db_block]
  drt::check_drc -output_file $report
  set channel [open $report]
  set marked {}
  foreach line [split [read $channel] "\n"] {
    if {[regexp {srcs:(.*)$} $line -> sources]} {
      foreach source $sources {
        if {[regexp {^net:(.*)$} $source -> name] && $name ni {VDD VSS}} {
          lappend marked $name
        }
      }
    }
  }
  close $channel
  set marked [lsort -unique $marked]
  puts "Routing markers: [llength $marked] nets routed again"
  if {[llength $marked]} {
    global_route -start_incremental
    foreach name $marked {
      set net [$block findNet $name]
      if {$net ne "NULL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
    global_route -end_incremental
    detailed_route -droute_end_iter $::env(DETAILED_ROUTE_ITERATIONS) -verbose 1
  }
}

# The repair undoes every round that ends with more markers than the layout
# had, so a layout that detailed routing left with markers is cleared first.
reroute_marked $::env(REPORTS_DIR)/drc_route.rpt

# REPAIR ON THE ROUTED LAYOUT
# Setup and hold at both corners on extracted wires, in rounds.
set_extraction_rules_file $::env(PLATFORM_DIR)/rcx_patterns.rules
source $::env(ROUTED_REPAIR_TCL)

# The repair's last routes can leave a few shorts on M6 and M7, which stop
# extraction.
reroute_marked $::env(REPORTS_DIR)/drc_repair.rpt
global_connect
drt::check_drc -output_file $::env(REPORTS_DIR)/drc.rpt

write_db $::env(RESULTS_DIR)/eco.odb
write_def $::env(RESULTS_DIR)/eco.def
