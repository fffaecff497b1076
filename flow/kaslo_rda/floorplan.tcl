source [file join [file dirname [info script]] .. read_design.tcl]
source $::env(PLAN_TCL)
source $::env(TIMING_AIM_TCL)

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# OUTLINE
initialize_floorplan -site $::env(PLACE_SITE) -die_area $plan_die -core_area $plan_core
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

proc instances_of {block master} {
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      lappend found [list [$inst getName] $inst]
    }
  }
  return [lsort -dictionary -index 0 $found]
}

# PARTITIONS
# In lane order west to east, all in R0.
set partitions [instances_of $block rda_port]
if {[llength $partitions] != [llength $plan_partitions]} {
  error "floorplan: [llength $partitions] partitions, the plan has [llength $plan_partitions]"
}
foreach entry $partitions place $plan_partitions {
  lassign $entry name inst
  place_macro -macro_name $name -location $place -orientation R0 -exact
  $inst setPlacementStatus FIRM
}

# SRAMS
# Bank and position in the bank come from the first numbers after "bank" and
# "sram" in the instance name.
set srams [instances_of $block $::env(SRAM_NAME)]
if {[llength $srams] != [llength $plan_srams]} {
  error "floorplan: [llength $srams] SRAMs, the plan has [llength $plan_srams]"
}
set slots [dict create]
foreach entry $srams {
  lassign $entry name inst
  if {![regexp {bank\D{0,3}(\d+).*sram\D{0,3}(\d+)} $name -> bank index]} {
    error "floorplan: no bank and index in the SRAM name $name"
  }
  if {[dict exists $slots "$bank $index"]} {
    error "floorplan: two SRAMs for bank $bank, position $index"
  }
  dict set slots "$bank $index" $inst
}
foreach slot $plan_srams {
  lassign $slot bank index x y orientation
  if {![dict exists $slots "$bank $index"]} {
    error "floorplan: no SRAM for bank $bank, position $index"
  }
  set inst [dict get $slots "$bank $index"]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
}

# SCAN FLOPS
# Swapped ahead of the regions, since a swapped flop is a new instance.
source [file join [file dirname [info script]] .. scan_insert.tcl]

# LOGIC REGIONS
# Each region holds the registers and macros whose names begin with one of
# its units (matched without the escapes of their brackets), and the
# unnamed gates whose outputs reach that region's registers alone.
set region_of [dict create]
foreach {name units boxes} $plan_regions {
  foreach unit $units {
    set members 0
    foreach inst [$block getInsts] {
      if {[string match "$unit*" [string map {\\ {}} [$inst getName]]]} {
        dict set region_of [$inst getName] $name
        incr members
      }
    }
    if {!$members} {
      error "floorplan: the region unit $unit matches no instance"
    }
  }
}

# The regions that a gate's outputs reach, through other gates up to the
# first register, macro or port; "free" stands for any of these outside
# every region.
proc sink_regions {inst} {
  global region_of sinks
  set name [$inst getName]
  if {[dict exists $sinks $name]} {
    return [dict get $sinks $name]
  }
  dict set sinks $name {}
  set found {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isOutputSignal] || $net eq "NULL"} {
      continue
    }
    if {[llength [$net getBTerms]]} {
      lappend found free
    }
    foreach load [$net getITerms] {
      set other [$load getInst]
      if {$other eq $inst || ![$load isInputSignal]} {
        continue
      }
      if {[dict exists $region_of [$other getName]]} {
        lappend found [dict get $region_of [$other getName]]
      } elseif {[regexp {^(SDFH|DFF|ICG)} [[$other getMaster] getName]] || [[$other getMaster] isBlock]} {
        lappend found free
      } else {
        lappend found {*}[sink_regions $other]
      }
    }
  }
  set found [lsort -unique $found]
  dict set sinks $name $found
  return $found
}

set sinks [dict create]
foreach inst [$block getInsts] {
  if {[dict exists $region_of [$inst getName]] || [regexp {^(SDFH|DFF|ICG)} [[$inst getMaster] getName]]
      || [[$inst getMaster] isBlock]} {
    continue
  }
  set reached [sink_regions $inst]
  if {[llength $reached] == 1 && $reached ne "free"} {
    dict set region_of [$inst getName] $reached
  }
}

set counts [dict create]
foreach {name units boxes} $plan_regions {
  set region [odb::dbRegion_create $block $name]
  foreach area $boxes {
    lassign [lmap value $area { expr {round($value * $dbu)} }] x0 y0 x1 y1
    odb::dbBox_create $region $x0 $y0 $x1 $y1
  }
  dict set groups $name [odb::dbGroup_create $region $name]
}
dict for {inst_name name} $region_of {
  set inst [$block findInst $inst_name]
  if {![[$inst getMaster] isBlock]} {
    [dict get $groups $name] addInst $inst
    dict incr counts $name
  }
}
puts "Regions: [join [lmap {name count} $counts { string cat "$name $count" }] {, }] cells"

# BLOCKAGES
# Channels too narrow for useful cells.
foreach area $plan_blockages {
  lassign [lmap value $area { expr {round($value * $dbu)} }] x0 y0 x1 y1
  odb::dbBlockage_create $block $x0 $y0 $x1 $y1
}

# PINS
foreach entry $plan_pins {
  lassign $entry name x y
  if {[$block findBTerm $name] eq "NULL"} {
    error "floorplan: $name is no port of [$block getName]"
  }
  set length $::env(PIN_LENGTH)
  set y [expr {$y > 0 ? $y - $length / 2 : $length / 2}]
  place_pin -pin_name $name -layer $::env(IO_PLACER_V) -location [list $x $y] \
    -pin_size [list 0.024 $length] -force_to_die_boundary
}

# TAPS
# The rows stop MACRO_HALO short of every macro, which keeps the SRAMs'
# pin edges clear of cells.
tapcell -distance $::env(TAPCELL_DISTANCE) -halo_width_x $::env(MACRO_HALO) -halo_width_y $::env(MACRO_HALO) \
  -tapcell_master $::env(TAP_CELL_NAME) -endcap_master $::env(TAP_CELL_NAME)

# PORT BUFFER ROWS
# The tap step cuts the rows under the partitions with them, although the
# lowest stand clear of their halo. Those rows are made whole across the
# core again, so that the lane ports' buffers stand under their partition
# pins and the rails reach them from the gaps.
set partition_bottom [tcl::mathfunc::min {*}[lmap entry $partitions { [[lindex $entry 1] getBBox] yMin }]]
set halo [expr {round($::env(MACRO_HALO) * $dbu)}]
set core [$block getCoreArea]
set buffer_rows [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] <= $partition_bottom - $halo} {
    dict set buffer_rows [$box yMin] [list [$row getSite] [$row getOrient]]
    odb::dbRow_destroy $row
  }
}
foreach y [lsort -integer [dict keys $buffer_rows]] {
  lassign [dict get $buffer_rows $y] site orient
  set count [expr {([$core xMax] - [$core xMin]) / [$site getWidth]}]
  odb::dbRow_create $block ROW_PORT_BUFFER_$y $site [$core xMin] $y $orient HORIZONTAL $count [$site getWidth]
}

# The tap step has run, so the rows made whole get their taps here, every
# TAPCELL_DISTANCE um and staggered between the two rows, each tap moved
# east past a tap or end cap that the rows kept from before.
set tap_master [$db findMaster $::env(TAP_CELL_NAME)]
set tap_step [expr {round($::env(TAPCELL_DISTANCE) * $dbu) / [$tap_master getWidth] * [$tap_master getWidth]}]
set taps_added 0
set stagger 0
foreach y [lsort -integer [dict keys $buffer_rows]] {
  lassign [dict get $buffer_rows $y] site orient
  set width [$site getWidth]
  set kept [lmap inst [$block getInsts] {
    set box [$inst getBBox]
    expr {[[$inst getMaster] getName] eq $::env(TAP_CELL_NAME) && [$box yMin] == $y ? [list [$box xMin] [$box xMax]] : [continue]}
  }]
  set first [expr {[$core xMin] + $stagger * $tap_step / 2 / $width * $width}]
  set stagger [expr {1 - $stagger}]
  for {set x $first} {$x + [$tap_master getWidth] <= [$core xMax]} {incr x $tap_step} {
    set at $x
    foreach span $kept {
      if {[lindex $span 0] < $at + [$tap_master getWidth] && $at < [lindex $span 1]} {
        set at [lindex $span 1]
      }
    }
    set tap [odb::dbInst_create $block $tap_master PORT_BUFFER_TAP_${y}_$at]
    $tap setOrient $orient
    $tap setLocation $at $y
    $tap setPlacementStatus FIRM
    incr taps_added
  }
}
puts "Port buffer rows: [dict size $buffer_rows] under the partitions, $taps_added taps"

# CLOCK TRUNK SITES
# Each buffer site of the trunk is kept clear of cells until the trunk is
# built; a site that meets a tap moves east past it.
set taps [lmap inst [$block getInsts] { expr {[[$inst getMaster] getName] eq $::env(TAP_CELL_NAME) ? [$inst getBBox] : [continue]} }]
foreach site $plan_trunk {
  lassign [lmap value [lindex $site 1] { expr {round($value * $dbu)} }] x0 y0 x1 y1
  set moved 1
  while {$moved} {
    set moved 0
    foreach tap $taps {
      if {[$tap xMin] < $x1 && $x0 < [$tap xMax] && [$tap yMin] < $y1 && $y0 < [$tap yMax]} {
        set shift [expr {[$tap xMax] - $x0}]
        incr x0 $shift
        incr x1 $shift
        set moved 1
      }
    }
  }
  odb::dbBlockage_create $block $x0 $y0 $x1 $y1
}

# POWER GRID
source [file join [file dirname [info script]] pdn.tcl]

write_db $::env(RESULTS_DIR)/floorplan.odb
write_def $::env(RESULTS_DIR)/floorplan.def
