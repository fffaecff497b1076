source [file join [file dirname [info script]] .. read_design.tcl]

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# CELL AREA
# Flops are counted as the scan flops that replace them after the floorplan.
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[regexp {^DFFHQNx(\d)_(ASAP7_75t_\w+)$} [$master getName] -> size kit]} {
    set master [$db findMaster SDFHx${size}_$kit]
  }
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

# OUTLINE
# The core is frozen at the plan's outline (CORE_WIDTH by CORE_HEIGHT, on
# whole sites and row pairs). The utilization that this netlist gives in it
# is printed for the floorplan check.
set margin $::env(CORE_MARGIN)
set width $::env(CORE_WIDTH)
set height $::env(CORE_HEIGHT)
set die_width [expr {$width + 2 * $margin}]
set die_height [expr {$height + 2 * $margin}]
puts [format "Outline: cell area %.1f um2, core %.3f x %.3f um at %.2f%%, die %.3f x %.3f um" \
        $cell_area $width $height [expr {100.0 * $cell_area / $width / $height}] $die_width $die_height]

initialize_floorplan -site $::env(PLACE_SITE) \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $width}] [expr {$margin + $height}]]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# PINS
source [file join [file dirname [info script]] .. pins.tcl]
set quarter [expr {$die_width / 4}]
place_edge_pins $::env(SOUTH_WEST_PINS) bottom 0 [expr {2 * $quarter}]
place_edge_pins $::env(SOUTH_EAST_PINS) bottom [expr {2 * $quarter}] $die_width
place_edge_pins $::env(NORTH_WEST_PINS) top 0 [expr {1.6 * $quarter}]
place_edge_pins $::env(NORTH_MIDDLE_PINS) top [expr {1.6 * $quarter}] [expr {2.4 * $quarter}]
place_edge_pins $::env(NORTH_EAST_PINS) top [expr {2.4 * $quarter}] $die_width

# SCAN FLOPS
source [file join [file dirname [info script]] .. scan_insert.tcl]

# TAPS
tapcell -distance $::env(TAPCELL_DISTANCE) \
  -tapcell_master $::env(TAP_CELL_NAME) -endcap_master $::env(TAP_CELL_NAME)

# POWER GRID
source [file join [file dirname [info script]] pdn.tcl]

write_db $::env(RESULTS_DIR)/floorplan.odb
write_def $::env(RESULTS_DIR)/floorplan.def
