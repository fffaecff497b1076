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
set core_area [expr {$cell_area * 100.0 / $::env(CORE_UTILIZATION)}]

# OUTLINE
# The top's core holds the cells of both levels and the SRAMs at
# TOP_UTILIZATION, in a strip of STRIP_ASPECT to one. Its height less the
# band and the SRAM row is the partition's height; the width then follows
# from the partition's own utilization.
set aspect $::env(STRIP_ASPECT)
set margin $::env(CORE_MARGIN)
set sram_area [expr {$::env(SRAM_COUNT) * $::env(SRAM_WIDTH) * $::env(SRAM_HEIGHT)}]
set top_area [expr {($::env(PARTITION_COUNT) * $cell_area + $::env(TOP_CELL_AREA) + $sram_area) \
                    * 100.0 / $::env(TOP_UTILIZATION)}]
set strip_height [expr {sqrt($top_area / $aspect)}]
set height [expr {$strip_height - $::env(BAND_HEIGHT) - $::env(SRAM_HEIGHT) - 2 * $margin}]

# Whole pairs of rows and whole sites. The width is rounded up, so the
# partition stays at or under its utilization.
set row_pair 0.54
set site 0.054
set height [expr {floor($height / $row_pair) * $row_pair}]
set width [expr {ceil($core_area / $height / $site) * $site}]
set die_width [expr {$width + 2 * $margin}]
set die_height [expr {$height + 2 * $margin}]
puts [format "Outline: cell area %.1f um2, core %.3f x %.3f um, die %.3f x %.3f um" \
        $cell_area $width $height $die_width $die_height]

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
