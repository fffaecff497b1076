source [file join [file dirname [info script]] .. read_design.tcl]
source [file join [file dirname [info script]] scenes.tcl]
set_dont_use $::env(DONT_USE_CELLS)
set_thread_count $::env(NUM_CORES)

# WIRE ESTIMATE
set_wire_rc -signal -layers $::env(ESTIMATE_LAYERS)
set_wire_rc -clock -layer $::env(CTS_WIRE_LAYER)

# TRUNK SITES
# The floorplan's blockages in the band are the trunk's sites. Sorted west to
# east they are the in-order walk of a full binary tree, so a site's level
# follows from its rank: the root in the middle, the leaves at even ranks.
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set sites [lsort -integer -index 0 [lmap blockage [$block getBlockages] {
  set box [$blockage getBBox]
  list [$box xMin] [$box yMin] $blockage
}]]
set levels $::env(TRUNK_LEVELS)
if {[llength $sites] != (1 << ($levels + 1)) - 1} {
  error "[llength $sites] trunk sites for a trunk of $levels levels below the root"
}
proc site_level {rank levels} {
  set position [expr {$rank + 1}]
  set zeros 0
  while {!($position & 1)} {
    set position [expr {$position >> 1}]
    incr zeros
  }
  return [expr {$levels - $zeros}]
}

# TRUNK BUFFERS
# One buffer a site, fixed, and each fed by the site of the level above at
# the same distance, so that every leaf sees the same wire from the root.
set clock_net [$block findNet core_clk]
set trunk {}
foreach site $sites {
  lassign $site x y blockage
  set rank [llength $trunk]
  set level [site_level $rank $levels]
  set trunk_master [$db findMaster $::env([expr {$level < $::env(TRUNK_ROOT_LEVELS) ? "TRUNK_ROOT_BUFFER" : "TRUNK_BUFFER"}])]
  set inst [odb::dbInst_create $block $trunk_master clock_trunk_$rank]
  foreach row [$block getRows] {
    if {[[$row getBBox] yMin] == $y} {
      $inst setOrient [$row getOrient]
    }
  }
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
  set net [odb::dbNet_create $block clock_trunk_${rank}_out]
  $net setSigType CLOCK
  [$inst findITerm Y] connect $net
  odb::dbBlockage_destroy $blockage
  lappend trunk [list $rank $level $inst $net [expr {$x + [$trunk_master getWidth] / 2}]]
}
foreach node $trunk {
  lassign $node rank level inst
  if {$level == 0} {
    set root $inst
    continue
  }
  set step [expr {1 << ($levels - $level)}]
  foreach parent [list [expr {$rank - $step}] [expr {$rank + $step}]] {
    if {$parent >= 0 && $parent < [llength $trunk] && [lindex $trunk $parent 1] == $level - 1} {
      [$inst findITerm A] connect [lindex $trunk $parent 3]
    }
  }
}
set leaves [lmap node $trunk { expr {[lindex $node 1] == $levels ? $node : [continue]} }]

# TRUNK REPEATERS
# On the global routes the trunk's wires zigzag round the buses in the band,
# and a branch's delay grows with the square of its length. Every branch
# above the leaves is cut by repeaters of the root's size, evenly spaced and
# no more than TRUNK_REPEATER_SPACING um apart, in the band.
set repeaters {}
foreach node $trunk {
  lassign $node rank level inst net x
  if {$level < 1 || $level >= $levels} continue
  set parent_net [[$inst findITerm A] getNet]
  set parent_x [lindex [lsearch -inline -index 3 $trunk $parent_net] 4]
  set y [expr {double([lindex [$inst getLocation] 1]) / $dbu}]
  set length [expr {abs($x - $parent_x) / double($dbu)}]
  set count [expr {int(ceil($length / $::env(TRUNK_REPEATER_SPACING))) - 1}]
  set load [get_pins [$inst getName]/A]
  for {set index $count} {$index >= 1} {incr index -1} {
    set at [expr {($parent_x + ($x - $parent_x) * double($index) / ($count + 1)) / $dbu}]
    set repeater [insert_buffer -load_pins $load -buffer_cell $::env(TRUNK_ROOT_BUFFER) \
      -location [list $at $y] -buffer_name clock_trunk_${rank}_repeater$index -net_name clock_trunk_${rank}_in$index]
    lappend repeaters $repeater
    set load [get_pins [get_full_name $repeater]/A]
  }
}

# TAPS
# Every sink of the core clock moves to the nearest leaf. The SRAM clock pins
# are held apart and hung on their leaf's tree once it stands.
set sram_pins {}
foreach iterm [$clock_net getITerms] {
  lassign [$iterm getAvgXY] found x y
  set nearest [lindex [lsort -real -index 0 [lmap leaf $leaves { list [expr {abs($x - [lindex $leaf 4])}] $leaf }]] 0 1]
  $iterm disconnect
  if {[[[$iterm getInst] getMaster] getName] eq $::env(SRAM_MASTER)} {
    lappend sram_pins [list $iterm [list [lindex $nearest 2]]]
  } else {
    $iterm connect [lindex $nearest 3]
  }
}

# PIN BUFFER
# The port's own driver is weak, so a buffer at the pin drives the wire down
# to the root in the band.
set pin_buffer [odb::dbInst_create $block [$db findMaster $::env(TRUNK_ROOT_BUFFER)] clock_trunk_pin]
set pin_box [[lindex [[$block findBTerm core_clk] getBPins] 0] getBBox]
$pin_buffer setLocation [$pin_box xMin] [expr {[$pin_box yMin] - 2 * [[$root getMaster] getHeight]}]
$pin_buffer setPlacementStatus PLACED
[$pin_buffer findITerm A] connect $clock_net
set root_net [odb::dbNet_create $block clock_trunk_root]
$root_net setSigType CLOCK
[$pin_buffer findITerm Y] connect $root_net
[$root findITerm A] connect $root_net
set_dont_touch [get_cells clock_trunk_pin]
foreach node $trunk {
  set_dont_touch [get_cells [[lindex $node 2] getName]]
}
foreach repeater $repeaters {
  set_dont_touch $repeater
}
set tap_nets [lmap leaf $leaves { [lindex $leaf 3] getName }]
global_connect

# TRUNK WIRES
# The trunk is held to TRUNK_LAYERS, where a wire has about 12 ohm/um
# against the 19 of M5 that the clock estimate assumes. At twice the width
# and spacing as well (trial T21) the band's overflow doubled. The route step
# holds them again.
set trunk_nets [lmap net [$block getNets] { expr {[string match clock_trunk_* [$net getName]] ? [$net getName] : [continue]} }]
source $::env(TRUNK_LAYERS_TCL)
puts "Trunk: [llength $trunk_nets] nets on $::env(TRUNK_LAYERS)"

# TREES
# The clock gates' outputs and hclk get their trees first, so that the tap
# trees then see the delay behind each gate and balance their branches
# against it. The trunk above the taps stays as placed.
set gated_nets {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $::env(CLOCK_GATE_MASTER)} {
    lappend gated_nets [[[$inst findITerm GCLK] getNet] getName]
  }
}
estimate_parasitics -placement
clock_tree_synthesis -clk_nets [concat $gated_nets hclk] -buf_list $::env(CTS_BUF_LIST) -root_buf $::env(CTS_ROOT_BUF)
clock_tree_synthesis -clk_nets $tap_nets -buf_list $::env(CTS_BUF_LIST) -root_buf $::env(CTS_ROOT_BUF)

# LANE CLOCKS
# Each lane clock reaches one partition pin, too few sinks for a tree, so it
# gets a single buffer.
foreach port [get_ports phy*_rx*_clk] {
  set name [get_full_name $port]
  insert_buffer -net $name -buffer_cell $::env(LANE_CLOCK_BUFFER) -buffer_name ${name}_buffer -net_name ${name}_leaf
}
detailed_placement

set ::clock_tree_built 1
source [file join [file dirname [info script]] scenes.tcl]
estimate_parasitics -placement

# LEAF BALANCE
# Each tap's tree is balanced on its own, so a leaf with a light load ends
# early. Buffers go in after such a leaf until its registers' mean arrival
# is within LEAF_BALANCE ps of the latest leaf's.
proc leaf_registers {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match BUF* $master] || $master eq $::env(CLOCK_GATE_MASTER)} {
      set out [[$inst getFirstOutput] getNet]
      if {$out ne "NULL"} {
        lappend pins {*}[leaf_registers $out]
      }
    } elseif {[[$iterm getMTerm] getName] eq "CLK"} {
      lappend pins [get_pins [$inst getName]/CLK]
    }
  }
  return $pins
}
proc leaf_arrival {leaf} {
  set pins [leaf_registers [[$leaf findITerm Y] getNet]]
  if {![llength $pins]} {
    return {}
  }
  return [expr {[tcl::mathop::+ {*}[lmap pin $pins { get_property $pin arrival_max_rise }]] / [llength $pins]}]
}
set_mode func
set leaf_insts [lmap leaf $leaves { lindex $leaf 2 }]
foreach node $trunk {
  set inst [[lindex $node 2] getName]
  puts [format "Trunk %s level %d: %.1f ps" $inst [lindex $node 1] [get_property [get_pins $inst/Y] arrival_max_rise]]
}
set latest [tcl::mathfunc::max {*}[lmap leaf $leaf_insts { set arrival [leaf_arrival $leaf]; expr {$arrival eq {} ? 0 : $arrival} }]]
set balance_buffers 0
set delay_buffers {}
foreach leaf $leaf_insts {
  set arrival [leaf_arrival $leaf]
  while {$arrival ne {} && $arrival < $latest - $::env(LEAF_BALANCE) && $balance_buffers < 200} {
    set net [[$leaf findITerm Y] getNet]
    set loads [lmap iterm [$net getITerms] {
      expr {[$iterm isOutputSignal] ? [continue] : "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"}
    }]
    lappend delay_buffers [insert_buffer -load_pins [get_pins $loads] -buffer_cell $::env(LEAF_DELAY_BUFFER) \
      -buffer_name [$leaf getName]_delay -net_name [$leaf getName]_delay]
    incr balance_buffers
    estimate_parasitics -placement
    set arrival [leaf_arrival $leaf]
  }
  puts [format "Leaf %s: registers at %s ps" [$leaf getName] [expr {$arrival eq {} ? "none" : [format %.1f $arrival]}]]
}
foreach buffer $delay_buffers {
  set_dont_touch $buffer
}
puts "Leaf balance: $balance_buffers buffers, latest leaf at [format %.1f $latest] ps"
detailed_placement

# SRAM CLOCKS
# Each SRAM clock pin goes on the net of its leaf's tree whose arrival is
# nearest to SRAM_CLOCK_LEAD ahead of the mean arrival at the registers
# that drive the SRAM's inputs, which covers the macro's hold there. Nets
# behind clock gates are never taken.
proc tree_nets {net} {
  set nets [list $net]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal] || ![string match BUF* [[$inst getMaster] getName]]} continue
    set out [[$inst findITerm Y] getNet]
    if {$out ne "NULL"} {
      lappend nets {*}[tree_nets $out]
    }
  }
  return $nets
}
proc net_arrival {net} {
  set driver [$net getFirstOutput]
  return [get_property [get_pins [[$driver getInst] getName]/[[$driver getMTerm] getName]] arrival_max_rise]
}
set_mode func
set sram_leads {}
foreach pair $sram_pins {
  lassign $pair iterm tap
  set macro [[$iterm getInst] getName]
  set inputs [get_pins -of_objects [get_cells $macro] -filter "direction == input"]
  set clocks [lmap pin [get_fanin -to $inputs -startpoints_only] {
    expr {[get_property $pin is_register_clock] ? $pin : [continue]}
  }]
  # Registers that the core clock does not reach in this mode have no arrival.
  set arrivals [lmap pin $clocks {
    set arrival [get_property $pin arrival_max_rise]
    expr {[string is double -strict $arrival] && abs($arrival) < 1e6 ? $arrival : [continue]}
  }]
  if {![llength $arrivals]} {
    error "no clocked registers drive the inputs of $macro"
  }
  set registers [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  # The macro's own pin load slows the net that takes it, by about 40 ps on
  # the first trials, so the six nets nearest by estimate are each tried
  # and measured at the pin.
  set clock_pin [get_pins $macro/clk]
  set guesses [lsort -real -index 0 [lmap net [tree_nets [[[lindex $tap 0] findITerm Y] getNet]] {
    list [expr {abs($registers - [net_arrival $net] - $::env(SRAM_CLOCK_LEAD) - 40)}] $net
  }]]
  set best {}
  foreach guess [lrange $guesses 0 5] {
    set net [lindex $guess 1]
    $iterm connect $net
    estimate_parasitics -placement
    set lead [expr {$registers - [get_property $clock_pin arrival_max_rise]}]
    $iterm disconnect
    set miss [expr {abs($lead - $::env(SRAM_CLOCK_LEAD))}]
    if {$best eq {} || $miss < [lindex $best 0]} {
      set best [list $miss $net $lead]
    }
  }
  $iterm connect [lindex $best 1]
  lappend sram_leads [list $macro [[lindex $best 1] getName] $registers [llength $arrivals]]
}
estimate_parasitics -placement
set report [open $::env(REPORTS_DIR)/sram_clocks.rpt w]
foreach entry $sram_leads {
  lassign $entry macro net registers count
  set lead [expr {$registers - [get_property [get_pins $macro/clk] arrival_max_rise]}]
  puts $report [format "%-48s %-36s %5d registers %6.1f ps ahead" $macro $net $count $lead]
}
close $report
report_cts -out_file $::env(REPORTS_DIR)/cts.rpt
report_clock_latency -scenes func_slow -include_internal_latency -digits 1 > $::env(REPORTS_DIR)/clock_latency_tree.rpt

# REPAIR
repair_design {*}$::env(REPAIR_DESIGN_ARGS)
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
detailed_placement
check_placement -verbose

# TIMING
estimate_parasitics -placement
set report [open $::env(REPORTS_DIR)/trunk.rpt w]
puts $report [format "%-16s %9s %9s" buffer "late (ps)" "early (ps)"]
foreach inst [concat clock_trunk_pin [lmap repeater $repeaters { get_full_name $repeater }] [lmap node $trunk { [lindex $node 2] getName }]] {
  set pin [get_pins $inst/Y]
  puts $report [format "%-16s %9.1f %9.1f" $inst [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise]]
}
close $report
foreach scene {func_slow func_fast} {
  report_clock_latency -scenes $scene -include_internal_latency -digits 1 > $::env(REPORTS_DIR)/clock_latency_$scene.rpt
  report_clock_skew -scenes $scene -include_internal_latency -digits 1 > $::env(REPORTS_DIR)/clock_skew_$scene.rpt
  report_clock_skew -hold -scenes $scene -include_internal_latency -digits 1 >> $::env(REPORTS_DIR)/clock_skew_$scene.rpt
}
set ::env(REPORT_SCENES) $::env(STAGE_REPORT_SCENES)
source [file join [file dirname [info script]] .. reports.tcl]
report_design_area
write_db $::env(RESULTS_DIR)/cts.odb
write_def $::env(RESULTS_DIR)/cts.def

# CHECKS
# After the database is written, so that a failed check leaves it to study.
source [file join [file dirname [info script]] .. checks.tcl]
