source [file join [file dirname [info script]] .. read_design.tcl]
set ::clock_tree_built 1
source [file join [file dirname [info script]] scenes.tcl]
set_dont_use $::env(DONT_USE_CELLS)
set_thread_count $::env(NUM_CORES)

# ROUTING MARKERS
# Whether a box overlaps a marker's box, from the bins that it spans.
proc near_marker {bins bin_width box} {
  for {set bin [expr {[$box xMin] / $bin_width}]} {$bin <= [$box xMax] / $bin_width} {incr bin} {
    if {![dict exists $bins $bin]} {
      continue
    }
    foreach marker [dict get $bins $bin] {
      if {[$box xMin] <= [lindex $marker 2] && [$box xMax] >= [lindex $marker 0] &&
          [$box yMin] <= [lindex $marker 3] && [$box yMax] >= [lindex $marker 1]} {
        return 1
      }
    }
  }
  return 0
}

# Every net that a marker names is ripped up and routed again, unless
# there are at least limit of them, and with a margin so is every net with
# a wire within margin um of a marker.
proc reroute_marked {report {limit -1} {margin 0}} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  drt::check_drc -output_file $report
  set channel [open $report]
  set marked {}
  set bins [dict create]
  set bin_width [expr {10 * $dbu}]
  set grow [expr {round($margin * $dbu)}]
  foreach line [split [read $channel] "\n"] {
    if {[regexp {srcs:(.*)$} $line -> sources]} {
      foreach source $sources {
        if {[regexp {^net:(.*)$} $source -> name] && $name ni {VDD VSS}} {
          lappend marked $name
        }
      }
    }
    if {[regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $line -> x0 y0 x1 y1]} {
      set box [list [expr {round($x0 * $dbu) - $grow}] [expr {round($y0 * $dbu) - $grow}] \
        [expr {round($x1 * $dbu) + $grow}] [expr {round($y1 * $dbu) + $grow}]]
      for {set bin [expr {[lindex $box 0] / $bin_width}]} {$bin <= [lindex $box 2] / $bin_width} {incr bin} {
        dict lappend bins $bin $box
      }
    }
  }
  close $channel
  set marked [lsort -unique $marked]
  if {$limit >= 0 && [llength $marked] >= $limit} {
    puts "Routing markers: [llength $marked] nets, over the limit of $limit, left as they are"
    return [llength $marked]
  }

  # Nets near the markers
  set near {}
  if {$margin > 0} {
    foreach net [$block getNets] {
      if {[$net isSpecial] || [$net getWire] eq "NULL"} {
        continue
      }
      if {![near_marker $bins $bin_width [[$net getWire] getBBox]]} {
        continue
      }
      set shapes [odb::dbWireShapeItr]
      $shapes begin [$net getWire]
      set shape [odb::dbShape]
      while {[$shapes next $shape]} {
        if {[near_marker $bins $bin_width [$shape getBox]]} {
          lappend near [$net getName]
          break
        }
      }
    }
  }
  set rerouted [lsort -unique [concat $marked $near]]
  puts "Routing markers: [llength $marked] nets marked, [llength $rerouted] routed again with those within $margin um"
  if {[llength $marked]} {
    global_route -start_incremental
    foreach name $rerouted {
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

# WEAK DRIVERS
# Drive strength from a cell name: INVxp67 is 0.67, BUFx12f is 12.
proc cell_family {name} {
  if {![regexp {^(.+?)x(p?)([0-9]+)f?_(ASAP7_75t_[A-Z]+)$} $name -> base point size vt]} {
    return {}
  }
  list $base $vt [expr {$point eq "p" ? double("0.$size") : double($size)}]
}

proc dont_use {name} {
  foreach pattern $::env(DONT_USE_CELLS) {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

# Cells on the paths that miss ROUTE_SETUP_MARGIN at the slow corner are
# sized up in their own family, the planned repeaters too, one at a time. A
# size is kept where the path's endpoint gains and neither the worst setup
# slack nor hold falls below where it was (hold only under 5 ps). In the
# build of 083a092 strip_chirps[0] missed by 45.7 ps behind planned BUFx6f
# repeaters of 83 to 119 ps a stage, which the repair may not touch.
proc worst_slack {kind} {
  expr {[sta::worst_slack_cmd $kind] * 1e12}
}

proc size_critical_paths {} {
  set_mode func
  set paths [find_timing_paths -path_delay max -scene func_slow -group_path_count $::env(CRITICAL_PATHS) \
    -endpoint_path_count 1 -slack_max $::env(ROUTE_SETUP_MARGIN)]
  set sized 0
  foreach path $paths {
    set endpoint [get_property $path endpoint]
    set before [get_property $endpoint slack_max]
    set names {}
    set cells {}
    foreach point [get_property $path points] {
      set inst [get_property [get_property $point pin] instance]
      if {$inst ne {} && [get_full_name $inst] ne {} && [get_full_name $inst] ni $names} {
        lappend names [get_full_name $inst]
        lappend cells $inst
      }
    }
    foreach cell $cells {
      set db [sta::sta_to_db_inst $cell]
      if {$db eq "NULL" || $db eq {} || [[$db getMaster] isBlock]} continue
      set master [get_property $cell ref_name]
      set family [cell_family $master]
      if {$family eq {}} continue
      lassign $family base vt drive
      set candidates {}
      foreach lib_cell [lsort -unique [lmap lib_cell [get_lib_cells */${base}x*_$vt] { get_name $lib_cell }]] {
        set other [cell_family $lib_cell]
        if {[lindex $other 0] ne $base || [lindex $other 2] <= $drive} continue
        if {[dont_use $lib_cell] && ![dont_use $master]} continue
        lappend candidates $lib_cell
      }
      if {![llength $candidates]} continue
      set held [$db isDoNotTouch]
      if {$held} {
        unset_dont_touch $cell
      }
      set best $master
      set best_slack [get_property $endpoint slack_max]
      set setup [worst_slack max]
      set hold [worst_slack min]
      foreach candidate $candidates {
        replace_cell $cell [lindex [get_lib_cells */$candidate] 0]
        set slack [get_property $endpoint slack_max]
        if {$slack > $best_slack + 0.5 && [worst_slack max] >= min($setup, $slack) - 0.1 &&
            [worst_slack min] >= min($hold, 5.0)} {
          set best $candidate
          set best_slack $slack
        }
      }
      replace_cell $cell [lindex [get_lib_cells */$best] 0]
      if {$held} {
        set_dont_touch $cell
      }
      if {$best ne $master} {
        incr sized
      }
    }
    puts [format "Critical path to %s: %.1f to %.1f ps" [get_full_name $endpoint] $before [get_property $endpoint slack_max]]
  }
  return $sized
}

# On freshly extracted wires the critical paths are sized first. Then every
# driver of a pin over DRIVER_SLEW at the slow corner is sized up in its own
# family, scan flops included, until the pin is under it. A driver weaker
# than DRIVER_BUFFER_BELOW that is already the largest of its family (an
# AO32x2) gets a DRIVER_BUFFER beside it for all its loads. The cells are
# then legalized and their nets routed again. Returns the number of cells
# changed.
proc size_weak_drivers {spef} {
  set block [ord::get_db_block]
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef $spef
  read_spef $spef
  set critical [size_critical_paths]
  set_mode func

  # The test controls are constant in both modes, so the timer gives their
  # nets no slew, but the sign-off times them all the same: in the build of
  # 083a092 u_port7/scan_mode came to 0.60 ns behind an INVx1.
  set controls [get_ports [list scan_mode $::env(SCAN_ENABLE)]]
  unset_case_analysis $controls
  set_max_transition $::env(DRIVER_SLEW) [current_design]
  with_output_to_variable text { report_check_types -max_slew -violators -scene func_slow }
  set_max_transition 1e6 [current_design]
  set pins {}
  foreach line [split $text "\n"] {
    if {[regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+ \(VIOLATED\)$} $line -> name]} {
      lappend pins $name
    }
  }
  set drivers {}
  foreach name [lsort -unique $pins] {
    set pin [get_pins -quiet $name]
    if {$pin eq {}} continue
    set net [$block findNet [get_full_name [get_nets -of_objects $pin]]]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || $driver eq ""} continue
    set inst [$driver getInst]
    if {[$inst isDoNotTouch] || [[$inst getMaster] isBlock]} continue
    if {![dict exists $drivers [$inst getName]]} {
      dict set drivers [$inst getName] [list $name [$net getName]]
    }
  }

  set changed 0
  set buffered {}
  remove_fillers
  global_route -start_incremental
  dict for {name entry} $drivers {
    lassign $entry load_pin net_name
    set inst [$block findInst $name]
    set master [[$inst getMaster] getName]
    set family [cell_family $master]
    set before [get_property [get_pins $load_pin] slew_max]
    set chosen $master
    if {$family ne {}} {
      lassign $family base vt drive
      set candidates {}
      foreach cell [lsort -unique [lmap cell [get_lib_cells */${base}x*_$vt] { get_name $cell }]] {
        set other [cell_family $cell]
        if {[lindex $other 0] ne $base || [lindex $other 2] <= $drive} continue
        if {[dont_use $cell] && ![dont_use $master]} continue
        lappend candidates [list $cell [lindex $other 2]]
      }
      foreach candidate [lsort -real -index 1 $candidates] {
        set chosen [lindex $candidate 0]
        replace_cell [get_cells $name] [lindex [get_lib_cells */$chosen] 0]
        if {[get_property [get_pins $load_pin] slew_max] <= $::env(DRIVER_SLEW)} break
      }
    }
    if {$chosen ne $master} {
      incr changed
    }
    set after [get_property [get_pins $load_pin] slew_max]
    if {$after > $::env(DRIVER_SLEW) && $family ne {} && [lindex $family 2] < $::env(DRIVER_BUFFER_BELOW)} {
      set box [$inst getBBox]
      set location [lmap value [list [$box xMin] [$box yMin]] { expr {double($value) / [$block getDbUnitsPerMicron]} }]
      insert_buffer -net [get_nets $net_name] -buffer_cell $::env(DRIVER_BUFFER) -location $location \
        -buffer_name weak_driver -net_name weak_driver
      lappend buffered $name
      incr changed
    }
    puts [format "Weak driver %s: %s to %s, %.1f to %.1f ps at %s%s" $name $master $chosen $before $after $load_pin \
      [expr {$name in $buffered ? ", buffered" : ""}]]
  }
  set_case_analysis 0 $controls
  detailed_placement
  global_route -end_incremental
  if {$changed || $critical} {
    detailed_route -droute_end_iter $::env(DETAILED_ROUTE_ITERATIONS) -verbose 1
  }
  filler_placement [concat {*}[lmap cell $::env(FILL_CELLS) { lmap flavour {L R SL} { regsub {_R$} $cell _$flavour } }]]
  puts "Weak drivers: [dict size $drivers] over $::env(DRIVER_SLEW) ps, $changed cells changed, [llength $buffered] buffered; $critical cells sized on critical paths"
  return [expr {$changed + $critical}]
}

# The repair undoes every round that ends with more markers than the layout
# had, so a layout that detailed routing left with markers is cleared first.
# One round left 37 shorts in the band in trial T22b, where the same round
# had cleared 38 in the release 1.1 build, so it runs again while markers
# are left, up to REROUTE_ROUNDS times. The count need not fall every round:
# in the build of 9c92b54 it went from 403 to 256, 104 and then 126. The
# rounds stop where it passes twice the lowest so far, as in trial T23,
# whose third round started from 2,635 marked nets after 627 and 563.
#
# In that build the markers stood where partition pin nets step between M6
# tracks on M7, beside nets that cross the partitions' north edge on M7, and
# rounds of the marked nets alone never went below 53. Each round therefore
# also rips up every net with a wire within 1 um of a marker. On that layout
# such a round took the markers from 334 to 50, where the next two rounds
# of the marked nets alone went to 52 and 65 markers.
set near_margin 1.0
set lowest -1
for {set round 1} {$round <= $::env(REROUTE_ROUNDS)} {incr round} {
  set limit [expr {$lowest < 0 ? -1 : 2 * $lowest + 1}]
  set marked [reroute_marked $::env(REPORTS_DIR)/drc_route_$round.rpt $limit $near_margin]
  if {!$marked || ($limit >= 0 && $marked >= $limit)} break
  set lowest [expr {$lowest < 0 ? $marked : min($lowest, $marked)}]
}

# PORT REGISTERS
# The sign-off holds the core clock's registers at ports within 5% of the
# period (47.06 ps) of their mean arrival. On the routed wires a chain's last
# flop behind a clock gate came 58.8 ps early, where the tree's estimate had
# every port register within 25 ps. Each port register more than
# PORT_SKEW_BOUND ps early gets delay buffers in front of its clock pin,
# about one for each PORT_DELAY_STEP ps. A late one moves its clock pin to
# the net above its leaf buffer, where that net's driver is a buffer at least
# as strong: in the build of ac1cbec chain 18's last flop hung on a BUFx12f
# leaf that took 56 ps at FF, and came 48.3 ps late at SS and 55.1 ps at FF.
# In the build of 7c30969 such a move put a register on a weaker net and
# broke the clock slew limit at TT (63.0 ps against 60). The new and changed
# nets are routed ahead of the repair, which then mends hold behind them.
# The resets and the scan controls, which reach every flop, make no register
# a port register.
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(RESULTS_DIR)/ports.spef
read_spef $::env(RESULTS_DIR)/ports.spef

# The port budgets count from a register near the mean clock arrival, which
# the constraints chose when they were read, before the routed wires. In the
# build of ac1cbec that register was 30 ps off the sign-off's choice at FF,
# and a hold miss of 12.5 ps at scan_in[18] looked like 18 ps to spare.
foreach mode $::env(MODES) {
  read_sdc -mode $mode [file join $::env(SDC_DIR) $::env(DESIGN_NAME).$mode.sdc]
  set_mode $mode
  set_propagated_clock [all_clocks]
}
set_mode func
set quiet_inputs [concat $::env(SCAN_ENABLE) scan_mode core_rst_n hresetn]
set data_inputs [lmap port [all_inputs -no_clocks] { expr {[get_full_name $port] in $quiet_inputs ? [continue] : $port} }]
set port_cells {}
foreach pin [concat [get_fanout -from $data_inputs -endpoints_only] [get_fanin -to [all_outputs] -startpoints_only]] {
  if {![catch {get_property $pin instance} cell] && $cell ne {}} {
    lappend port_cells [get_full_name $cell]
  }
}
# Each register's clock arrival is taken midway between early and late, at
# every corner, as the sign-off takes it.
proc clock_arrival {pin scene} {
  with_output_to_variable text { report_arrival -scene $scene -digits 3 $pin }
  if {[regexp {\(core_clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    return [expr {($early + $late) / 2}]
  }
  return {}
}

set port_scenes [lmap corner $::env(CORNERS) { string cat func_ $corner }]
set port_registers {}
foreach name [lsort -unique $port_cells] {
  set clock_pin [get_pins -quiet $name/CLK]
  if {$clock_pin eq {}} continue
  if {"core_clk" ni [lmap clock [get_property $clock_pin clocks] { get_full_name $clock }]} continue
  set arrivals [lmap scene $port_scenes { clock_arrival $clock_pin $scene }]
  if {{} in $arrivals} continue
  lappend port_registers [list $name $arrivals]
}
set port_means [lmap scene $port_scenes {
  set index [lsearch $port_scenes $scene]
  expr {[tcl::mathop::+ {*}[lmap entry $port_registers { lindex $entry 1 $index }]] / [llength $port_registers]}
}]
set early {}
set late {}
foreach entry $port_registers {
  set offsets [lmap arrival [lindex $entry 1] mean $port_means { expr {$arrival - $mean} }]
  if {[tcl::mathfunc::max {*}$offsets] > $::env(PORT_SKEW_BOUND)} {
    lappend late [list [lindex $entry 0] $offsets]
  } elseif {[tcl::mathfunc::min {*}$offsets] < -$::env(PORT_SKEW_BOUND)} {
    lappend early [list [lindex $entry 0] $offsets]
  }
}
puts [format "Port registers: %d on core_clk, mean arrival %s ps, %d early, %d late" [llength $port_registers] \
  [join [lmap scene $port_scenes mean $port_means { format "%.1f at %s" $mean $scene }] ", "] [llength $early] [llength $late]]
if {[llength $early] || [llength $late]} {
  set block [ord::get_db_block]
  remove_fillers
  global_route -start_incremental
  foreach entry $early {
    lassign $entry name offsets
    set count [expr {max(1, round(-[tcl::mathfunc::min {*}$offsets] / $::env(PORT_DELAY_STEP)))}]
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
    puts [format "Port register %s: %s ps off the mean, %d delay buffers" $name \
      [join [lmap offset $offsets { format %.1f $offset }] " and "] $count]
  }
  foreach entry $late {
    lassign $entry name offsets
    set clock_pin [[$block findInst $name] findITerm CLK]
    set leaf [[[$clock_pin getNet] getFirstOutput] getInst]
    set upper [[$leaf findITerm A] getNet]
    set driver [$upper getFirstOutput]
    set action "left"
    if {$driver ne "NULL" && $driver ne ""} {
      set leaf_family [cell_family [[$leaf getMaster] getName]]
      set upper_family [cell_family [[[$driver getInst] getMaster] getName]]
      if {[lindex $leaf_family 0] eq "BUF" && [lindex $upper_family 0] eq "BUF" &&
          [lindex $upper_family 2] >= [lindex $leaf_family 2]} {
        $clock_pin disconnect
        $clock_pin connect $upper
        set action "moved from [[$leaf getMaster] getName] [$leaf getName] to [[[$driver getInst] getMaster] getName] [[$driver getInst] getName]"
      }
    }
    puts [format "Port register %s: %s ps off the mean, %s" $name [join [lmap offset $offsets { format %.1f $offset }] " and "] $action]
  }
  detailed_placement
  global_route -end_incremental
  detailed_route -droute_end_iter $::env(DETAILED_ROUTE_ITERATIONS) -verbose 1
  filler_placement [concat {*}[lmap cell $::env(FILL_CELLS) { lmap flavour {L R SL} { regsub {_R$} $cell _$flavour } }]]
}

# Weak drivers before the repair, so that it times the sized cells.
size_weak_drivers $::env(RESULTS_DIR)/drivers_1.spef

# REPAIR ON THE ROUTED LAYOUT
# Setup and hold at both corners on extracted wires, in rounds.
set_extraction_rules_file $::env(PLATFORM_DIR)/rcx_patterns.rules
source $::env(ROUTED_REPAIR_TCL)

# The repair leaves drivers that its rounds could not keep.
size_weak_drivers $::env(RESULTS_DIR)/drivers_2.spef

# The last routes can leave a few shorts on M6 and M7, which stop
# extraction.
reroute_marked $::env(REPORTS_DIR)/drc_repair.rpt
global_connect
drt::check_drc -output_file $::env(REPORTS_DIR)/drc.rpt

write_db $::env(RESULTS_DIR)/eco.odb
write_def $::env(RESULTS_DIR)/eco.def
