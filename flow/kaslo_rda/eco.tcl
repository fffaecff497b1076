source [file join [file dirname [info script]] .. read_design.tcl]
set ::clock_tree_built 1
source [file join [file dirname [info script]] scenes.tcl]
set_dont_use $::env(DONT_USE_CELLS)
set_thread_count $::env(NUM_CORES)

# ROUTING MARKERS
# Every net that a marker names is ripped up and routed again, unless
# there are at least limit of them.
proc reroute_marked {report {limit -1}} {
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
  if {$limit >= 0 && [llength $marked] >= $limit} {
    puts "Routing markers: [llength $marked] nets, no fewer than before, left as they are"
    return [llength $marked]
  }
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
  return [llength $marked]
}

# The repair undoes every round that ends with more markers than the layout
# had, so a layout that detailed routing left with markers is cleared first.
# One round left 37 shorts in the band in trial T22b, where the same round
# had cleared 38 in the release 1.1 build, so it runs again while markers
# are left and fall, up to REROUTE_ROUNDS times. In trial T23 the third
# round started from 2,635 marked nets, after 627 and 563, and went on.
set left -1
for {set round 1} {$round <= $::env(REROUTE_ROUNDS)} {incr round} {
  set marked [reroute_marked $::env(REPORTS_DIR)/drc_route_$round.rpt $left]
  if {!$marked || ($left >= 0 && $marked >= $left)} break
  set left $marked
}

# PORT REGISTERS
# The sign-off holds the core clock's registers at ports within 5% of the
# period (47.06 ps) of their mean arrival. On the routed wires a chain's last
# flop behind a clock gate came 58.8 ps early, where the tree's estimate had
# every port register within 25 ps. Each port register more than
# PORT_SKEW_BOUND ps early gets delay buffers in front of its clock pin,
# about one for each PORT_DELAY_STEP ps, and the new nets are routed ahead of
# the repair, which then mends hold behind them. Late port registers are
# left: moving one a buffer up its tree, tried in the build of 7c30969, put
# its clock pin on the upper net and broke the clock slew limit at TT (63.0
# ps against 60). The resets and the scan controls, which reach every flop,
# make no register a port register.
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(RESULTS_DIR)/ports.spef
read_spef $::env(RESULTS_DIR)/ports.spef
set_mode func
set quiet_inputs [concat $::env(SCAN_ENABLE) scan_mode core_rst_n hresetn]
set data_inputs [lmap port [all_inputs -no_clocks] { expr {[get_full_name $port] in $quiet_inputs ? [continue] : $port} }]
set port_cells {}
foreach pin [concat [get_fanout -from $data_inputs -endpoints_only] [get_fanin -to [all_outputs] -startpoints_only]] {
  if {![catch {get_property $pin instance} cell] && $cell ne {}} {
    lappend port_cells [get_full_name $cell]
  }
}
set port_registers {}
foreach name [lsort -unique $port_cells] {
  set clock_pin [get_pins -quiet $name/CLK]
  if {$clock_pin eq {}} continue
  set arrival [get_property $clock_pin arrival_max_rise]
  if {![string is double -strict $arrival] || abs($arrival) > 1e6} continue
  if {"core_clk" ni [lmap clock [get_property $clock_pin clocks] { get_full_name $clock }]} continue
  lappend port_registers [list $name $arrival]
}
set port_mean [expr {[tcl::mathop::+ {*}[lmap entry $port_registers { lindex $entry 1 }]] / [llength $port_registers]}]
set early [lmap entry $port_registers {
  expr {[lindex $entry 1] < $port_mean - $::env(PORT_SKEW_BOUND) ? $entry : [continue]}
}]
puts [format "Port registers: %d on core_clk, mean arrival %.1f ps, %d early" [llength $port_registers] $port_mean [llength $early]]
if {[llength $early]} {
  set block [ord::get_db_block]
  remove_fillers
  global_route -start_incremental
  foreach entry $early {
    lassign $entry name arrival
    set count [expr {max(1, round(($port_mean - $arrival) / $::env(PORT_DELAY_STEP)))}]
    set load [get_pins $name/CLK]
    set box [[$block findInst $name] getBBox]
    set location [lmap value [list [$box xMin] [$box yMin]] { expr {double($value) / [$block getDbUnitsPerMicron]} }]
    set delays {}
    for {set index 0} {$index < $count} {incr index} {
      set buffer [insert_buffer -load_pins $load -buffer_cell $::env(LEAF_DELAY_BUFFER) -location $location \
        -buffer_name port_clock_delay -net_name port_clock_delay]
      lappend delays $buffer
      set load [get_pins [get_full_name $buffer]/A]
    }
    foreach buffer $delays {
      set_dont_touch $buffer
    }
    puts [format "Port register %s: %.1f ps, %d delay buffers" $name $arrival $count]
  }
  detailed_placement
  global_route -end_incremental
  detailed_route -droute_end_iter $::env(DETAILED_ROUTE_ITERATIONS) -verbose 1
  filler_placement [concat {*}[lmap cell $::env(FILL_CELLS) { lmap flavour {L R SL} { regsub {_R$} $cell _$flavour } }]]
}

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
