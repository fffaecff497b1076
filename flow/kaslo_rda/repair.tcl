source [file join [file dirname [info script]] .. read_design.tcl]
set_dont_use $::env(DONT_USE_CELLS)

# SCAN ENABLE
# The scan enable reaches every scan flop of the strip. Global placement
# buffered it for its own estimate, and the small inverters of that tree
# broke the slew limit on the routed wires, where the routed repair left
# them. That tree is taken out here, once the flops stand where placement
# put them. The enable then runs along the band in a chain of repeaters, two
# rows above the core reset's and one over each partition, which drives that
# partition's pin. Under each repeater its flops are gathered into clusters
# of at most ENABLE_CLUSTER_LOADS on a grid of ENABLE_CLUSTER um, each driven
# by an ENABLE_LEAF_BUFFER at its centre, and the clusters into groups of at
# most ENABLE_GROUP_LOADS on a grid of ENABLE_GROUP um, each driven by an
# ENABLE_GROUP_BUFFER. The groups of a repeater hang on one branch buffer.
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set enable_net [$block findNet $::env(SCAN_ENABLE)]
set enable_loads {}
set tree_cells {}
set tree_nets {}
set queue [list [list $enable_net 0]]
while {[llength $queue]} {
  lassign [lindex $queue 0] net inverted
  set queue [lrange $queue 1 end]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|INV|HB)} $master]} {
      set output [[$inst getFirstOutput] getNet]
      lappend tree_cells $inst
      if {$output ne "NULL"} {
        lappend tree_nets $output
        lappend queue [list $output [expr {$inverted ^ [string match INV* $master]}]]
      }
    } elseif {$inverted} {
      error "scan enable reaches [$inst getName] inverted"
    } else {
      lappend enable_loads $iterm
    }
  }
}
foreach iterm $enable_loads {
  $iterm disconnect
}
# Some of that tree's first buffers were held as port buffers, since they
# stood on the port's net when the port buffers were held.
foreach inst $tree_cells {
  $inst setDoNotTouch 0
  odb::dbInst_destroy $inst
}
foreach net $tree_nets {
  odb::dbNet_destroy $net
}
puts "Scan enable: [llength $tree_cells] buffers of the placement's tree taken out, [llength $enable_loads] sinks"

set middle_reset [$block findInst core_reset_middle]
set repeater_master [$db findMaster $::env(RESET_REPEATER)]
set chain_y [expr {[lindex [$middle_reset getLocation] 1] + 2 * [$repeater_master getHeight]}]
set chain_orient [$middle_reset getOrient]
set taps [lmap inst [$block getInsts] {
  set box [$inst getBBox]
  expr {[[$inst getMaster] getName] eq $::env(TAP_CELL_NAME) && [$box yMin] == $chain_y ? [list [$box xMin] [$box xMax]] : [continue]}
}]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_x [[[lindex [$block getRows] 0] getBBox] xMin]
proc enable_repeater {name x input} {
  global block repeater_master chain_y chain_orient taps site_width row_x
  set x [expr {$row_x + ($x - $row_x) / $site_width * $site_width}]
  foreach span $taps {
    if {[lindex $span 0] < $x + [$repeater_master getWidth] && $x < [lindex $span 1]} {
      set x [lindex $span 1]
    }
  }
  set inst [odb::dbInst_create $block $repeater_master $name]
  $inst setOrient $chain_orient
  $inst setLocation $x $chain_y
  $inst setPlacementStatus FIRM
  [$inst findITerm A] connect $input
  set output [odb::dbNet_create $block ${name}_out]
  [$inst findITerm Y] connect $output
  return [list $inst $output $x]
}
set partitions [lsort -integer -index 0 [lmap iterm $enable_loads {
  set inst [$iterm getInst]
  expr {[[$inst getMaster] getName] eq "rda_port" ? [list [[$inst getBBox] xCenter] $iterm] : [continue]}
}]]
set enable_pin_x [[[lindex [[$block findBTerm $::env(SCAN_ENABLE)] getBPins] 0] getBBox] xCenter]
set enable_chain [list [enable_repeater scan_enable_middle $enable_pin_x $enable_net]]
foreach side {west east} {
  set input [lindex $enable_chain 0 1]
  set order [expr {$side eq "west" ? [lreverse $partitions] : $partitions}]
  foreach partition $order {
    lassign $partition x iterm
    if {($side eq "west") != ($x < $enable_pin_x)} continue
    set repeater [enable_repeater scan_enable_[[$iterm getInst] getName] $x $input]
    $iterm connect [lindex $repeater 1]
    set input [lindex $repeater 1]
    lappend enable_chain $repeater
  }
}

set leaf_master [$db findMaster $::env(ENABLE_LEAF_BUFFER)]
set group_master [$db findMaster $::env(ENABLE_GROUP_BUFFER)]
proc enable_buffer {master name x y input} {
  global block
  set inst [odb::dbInst_create $block $master $name]
  $inst setLocation [expr {round($x)}] [expr {round($y)}]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input
  set output [odb::dbNet_create $block ${name}_out]
  [$inst findITerm Y] connect $output
  return $output
}
proc centre {members} {
  set count [llength $members]
  return [list [expr {[tcl::mathop::+ {*}[lmap member $members { lindex $member 0 }]] / $count}] \
    [expr {[tcl::mathop::+ {*}[lmap member $members { lindex $member 1 }]] / $count}]]
}
proc chunks {members size} {
  set members [lsort -integer -index 0 $members]
  set parts {}
  for {set at 0} {$at < [llength $members]} {incr at $size} {
    lappend parts [lrange $members $at [expr {$at + $size - 1}]]
  }
  return $parts
}
set by_repeater [dict create]
foreach iterm $enable_loads {
  if {[[[$iterm getInst] getMaster] getName] eq "rda_port"} continue
  set box [[$iterm getInst] getBBox]
  set x [$box xCenter]
  set y [$box yCenter]
  set nearest [lindex [lsort -integer -index 0 [lmap repeater $enable_chain {
    list [expr {abs($x - [lindex $repeater 2])}] [[lindex $repeater 1] getName]
  }]] 0 1]
  dict lappend by_repeater $nearest [list $x $y $iterm]
}
set cluster_step [expr {round($::env(ENABLE_CLUSTER) * $dbu)}]
set group_step [expr {round($::env(ENABLE_GROUP) * $dbu)}]
set leaves 0
set groups 0
set branch_y [expr {$chain_y + [$repeater_master getHeight]}]
dict for {net_name loads} $by_repeater {
  set repeater_x [lindex [lsearch -inline -index 1 [lmap repeater $enable_chain { list [lindex $repeater 2] [[lindex $repeater 1] getName] }] $net_name] 0]
  set branch_net [enable_buffer $group_master scan_enable_branch_$net_name $repeater_x $branch_y [$block findNet $net_name]]
  set cells [dict create]
  foreach load $loads {
    lassign $load x y
    dict lappend cells "[expr {$x / $cluster_step}] [expr {$y / $cluster_step}]" $load
  }
  set clusters {}
  dict for {key members} $cells {
    foreach part [chunks $members $::env(ENABLE_CLUSTER_LOADS)] {
      lappend clusters [concat [centre $part] [list $part]]
    }
  }
  set areas [dict create]
  foreach cluster $clusters {
    lassign $cluster x y
    dict lappend areas "[expr {$x / $group_step}] [expr {$y / $group_step}]" $cluster
  }
  dict for {key members} $areas {
    foreach part [chunks $members $::env(ENABLE_GROUP_LOADS)] {
      lassign [centre $part] x y
      set group_net [enable_buffer $group_master scan_enable_group$groups $x $y $branch_net]
      incr groups
      foreach cluster $part {
        lassign $cluster x y members
        set leaf_net [enable_buffer $leaf_master scan_enable_leaf$leaves $x $y $group_net]
        incr leaves
        foreach member $members {
          [lindex $member 2] connect $leaf_net
        }
      }
    }
  }
}
foreach inst [$block getInsts] {
  if {[string match scan_enable_* [$inst getName]]} {
    set_dont_touch [get_cells [$inst getName]]
  }
}
# The chain's hops are sized by its repeaters. Repair split the last hop
# with a BUFx2 of its own, whose wire then broke the slew limit at the far
# repeater, so the chain's nets are held as they are. Each carries only the
# next repeater, its partition's pin and one branch buffer, behind which
# repair may buffer the groups as it needs (held with the groups on them, in
# trial T22b, the chain's nets reached 0.52 ns of slew).
foreach repeater $enable_chain {
  set_dont_touch [get_nets [[lindex $repeater 1] getName]]
}
global_connect
puts "Scan enable: [llength $enable_chain] repeaters, $groups group buffers, $leaves leaf buffers"

source [file join [file dirname [info script]] repeaters.tcl]
global_connect

# WIRE ESTIMATE
# The top's long wires run east-west on M6 and north-south on M5 and M7,
# so signal wires are estimated with those layers' values, not with the
# platform's average over M2 to M7.
set_wire_rc -signal -layers $::env(ESTIMATE_LAYERS)

source [file join [file dirname [info script]] long_nets.tcl]

# REPAIR
# Wires that cross the strip need timing repair ahead of the clock tree.
estimate_parasitics -placement
repair_design {*}$::env(REPAIR_DESIGN_ARGS)
repair_timing -setup -setup_margin $::env(PLACE_SETUP_MARGIN)
detailed_placement

write_db $::env(RESULTS_DIR)/repaired.odb
