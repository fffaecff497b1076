source [file join [file dirname [info script]] .. read_design.tcl]
set_dont_use $::env(DONT_USE_CELLS)

# WIRE ESTIMATE
# The top's long wires run east-west on M6 and north-south on M5 and M7,
# so signal wires are estimated with those layers' values, not with the
# platform's average over M2 to M7.
set_wire_rc -signal -layers $::env(ESTIMATE_LAYERS)

# CORE RESET
# The raw core reset runs from its port buffer down to the band and along
# it in a chain of repeaters, one over the middle of each partition, each
# driving that partition's reset pin and the next repeater. Left to repair,
# the net got a string of small inverters across the strip that took the
# farthest partition 130 ps past the reset's 800 ps bound. The top's own
# synchronizer hangs on the middle repeater. The repeaters are fixed on
# the second row above the partitions' halo before global placement, which
# would else buffer the net its own way.
set db [ord::get_db]
set block [ord::get_db_block]
set reset_net [[$block findBTerm $::env(RESET_PORT)] getNet]
set reset_loads [lmap iterm [$reset_net getITerms] { expr {[$iterm isOutputSignal] ? [continue] : $iterm} }]
foreach iterm $reset_loads {
  $iterm disconnect
}
set repeater_master [$db findMaster $::env(RESET_REPEATER)]
set pin_x [lindex [[[lindex [[$block findBTerm $::env(RESET_PORT)] getBPins] 0] getBBox] xCenter]]
set partition_top [lindex [lsort -integer -unique [lmap inst [$block getInsts] {
  expr {[[$inst getMaster] getName] eq "rda_port" ? [[$inst getBBox] yMax] : [continue]}
}]] end]
set halo [expr {round($::env(MACRO_HALO) * [$block getDbUnitsPerMicron])}]
set spine_row [lindex [lsort -integer -index 0 [lmap row [$block getRows] {
  set y [[$row getBBox] yMin]
  expr {$y >= $partition_top + $halo + [$repeater_master getHeight] ? [list $y $row] : [continue]}
}]] 0 1]
set spine_y [[$spine_row getBBox] yMin]
set site_width [[$spine_row getSite] getWidth]
set row_x [[$spine_row getBBox] xMin]
proc reset_repeater {name x y input} {
  global block repeater_master spine_row site_width row_x
  set inst [odb::dbInst_create $block $repeater_master $name]
  set x [expr {$row_x + ($x - $row_x) / $site_width * $site_width}]
  $inst setOrient [$spine_row getOrient]
  $inst setLocation $x $y
  # A repeater that meets a tap moves east past it.
  foreach tap [$block getInsts] {
    if {[[$tap getMaster] getName] ne $::env(TAP_CELL_NAME)} continue
    set box [$tap getBBox]
    set own [$inst getBBox]
    if {[$box yMin] < [$own yMax] && [$own yMin] < [$box yMax] && [$box xMin] < [$own xMax] && [$own xMin] < [$box xMax]} {
      set x [expr {[$box xMax]}]
      $inst setLocation $x $y
    }
  }
  $inst setPlacementStatus FIRM
  [$inst findITerm A] connect $input
  set output [odb::dbNet_create $block ${name}_out]
  [$inst findITerm Y] connect $output
  return [list $inst $output $x]
}
set spine [list [reset_repeater core_reset_middle $pin_x $spine_y $reset_net]]
set middle_net [lindex $spine 0 1]
set partitions [lsort -integer -index 0 [lmap iterm $reset_loads {
  set inst [$iterm getInst]
  expr {[[$inst getMaster] getName] eq "rda_port" ? [list [[$inst getBBox] xCenter] $iterm] : [continue]}
}]]
foreach side {west east} {
  set input $middle_net
  set order [expr {$side eq "west" ? [lreverse $partitions] : $partitions}]
  foreach partition $order {
    lassign $partition x iterm
    if {($side eq "west") != ($x < $pin_x)} continue
    set repeater [reset_repeater core_reset_[[$iterm getInst] getName] $x $spine_y $input]
    $iterm connect [lindex $repeater 1]
    set input [lindex $repeater 1]
    lappend spine $repeater
  }
}
foreach iterm $reset_loads {
  if {[$iterm getNet] eq "NULL"} {
    $iterm connect $middle_net
  }
}
foreach repeater $spine {
  set_dont_touch [get_cells [[lindex $repeater 0] getName]]
}

# The top's own synchronizer stands beside the middle repeater, in the row
# above it, so that its output reaches both ends of the strip alike. Placed
# freely it went to the east region, 700 um from bank 0.
set middle_x [lindex $spine 0 2]
set synchronizer_y [expr {$spine_y + [$repeater_master getHeight]}]
set stages [lsort -dictionary -index 0 [lmap inst [$block getInsts] {
  expr {[string match "$::env(RESET_SYNCHRONIZER)*" [$inst getName]] ? [list [$inst getName] $inst] : [continue]}
}]]
if {[llength $stages] != 2} {
  error "[llength $stages] cells of the reset synchronizer $::env(RESET_SYNCHRONIZER), not two"
}
foreach stage $stages {
  set inst [lindex $stage 1]
  set middle_x [expr {$middle_x - [[$inst getMaster] getWidth]}]
  $inst setOrient [expr {[$spine_row getOrient] eq "N" ? "FS" : "R0"}]
  $inst setLocation $middle_x $synchronizer_y
  $inst setPlacementStatus FIRM
}
global_connect

# GLOBAL PLACEMENT
# Timing-driven, at the slow corner in both modes. The partitions and SRAMs
# are fixed; the end units stay in their regions.
global_placement -timing_driven -density $::env(PLACE_DENSITY) -random_seed $::env(OR_SEED)

# SCAN CHAINS
source [file join [file dirname [info script]] .. scan_stitch.tcl]

# PORT BUFFERS
# Every switching port meets a buffer of its own, held against repair. They
# come after the stitch, which rewires the scan ports' nets, and the
# incremental placement puts them beside their pins. The clocks get theirs
# from the trees. Each lane port's buffer is fixed in the rows under the
# partitions, straight above its pin and under the partition pin that it
# feeds, the rows taken in turn so that neighbours never overlap.
# A port whose net already ran to one buffer gets none from buffer_ports,
# so the buffer that stands alone on each port's net is held, whoever put it
# there: in the build of 083a092 repair removed m_axis_tready's, which an
# earlier repair had placed.
buffer_ports -inputs -outputs -buffer_cell $::env(PORT_BUFFER_CELL)
set port_buffer [$db findMaster $::env(PORT_BUFFER_CELL)]
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
  set iterms [$net getITerms]
  if {[llength $iterms] != 1} continue
  set cell [get_cells [[[lindex $iterms 0] getInst] getName]]
  if {[get_property [get_lib_cells -of_objects $cell] is_buffer]} {
    set_dont_touch $cell
  }
}
set partition_boxes [lmap inst [$block getInsts] { expr {[[$inst getMaster] getName] eq "rda_port" ? [$inst getBBox] : [continue]} }]
set partition_bottom [tcl::mathfunc::min {*}[lmap box $partition_boxes { $box yMin }]]
set partition_west [tcl::mathfunc::min {*}[lmap box $partition_boxes { $box xMin }]]
set partition_east [tcl::mathfunc::max {*}[lmap box $partition_boxes { $box xMax }]]
set buffer_rows [lsort -integer -index 0 [lmap row [$block getRows] {
  set box [$row getBBox]
  expr {[$box yMax] <= $partition_bottom && [$box xMin] <= $partition_west && [$box xMax] >= $partition_east \
    ? [list [$box yMin] $row] : [continue]}
}]]
if {![llength $buffer_rows]} {
  error "no rows under the partitions for the lane ports' buffers"
}
set lane_pins [lsort -integer -index 0 [lmap port [get_ports $::env(LANE_PORTS)] {
  set bterm [$block findBTerm [get_full_name $port]]
  list [[[lindex [$bterm getBPins] 0] getBBox] xCenter] $bterm
}]]
set fixed_cells [dict create]
foreach row $buffer_rows {
  set y [lindex $row 0]
  dict set fixed_cells $y [lmap inst [$block getInsts] {
    set box [$inst getBBox]
    expr {[$inst getPlacementStatus] in {FIRM LOCKED} && [$box yMin] == $y ? [list [$box xMin] [$box xMax]] : [continue]}
  }]
}
set turn 0
foreach entry $lane_pins {
  lassign $entry x bterm
  set buffer {}
  foreach iterm [[$bterm getNet] getITerms] {
    if {[[$iterm getInst] getMaster] eq $port_buffer} {
      set buffer [$iterm getInst]
    }
  }
  if {$buffer eq {}} {
    error "lane port [$bterm getName] has no port buffer"
  }
  lassign [lindex $buffer_rows [expr {$turn % [llength $buffer_rows]}]] y row
  set site [[$row getSite] getWidth]
  set row_x [[$row getBBox] xMin]
  set x [expr {$row_x + ($x - [$port_buffer getWidth] / 2 - $row_x) / $site * $site}]
  # A buffer that meets a tap moves east past it.
  foreach span [dict get $fixed_cells $y] {
    if {[lindex $span 0] < $x + [$port_buffer getWidth] && $x < [lindex $span 1]} {
      set x [lindex $span 1]
    }
  }
  $buffer setOrient [$row getOrient]
  $buffer setLocation $x $y
  $buffer setPlacementStatus FIRM
  incr turn
}

global_placement -incremental -density $::env(PLACE_DENSITY) -random_seed $::env(OR_SEED)

# REGIONS
# The regions only guide global placement. Legalization would take them as
# fences: it pulls the members' repair buffers, wherever their wires need
# them, into the region, and pushes the units' unnamed gates out of it.
foreach group [$block getGroups] {
  foreach inst [$group getInsts] {
    $group removeInst $inst
  }
  odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
}

write_db $::env(RESULTS_DIR)/global.odb
