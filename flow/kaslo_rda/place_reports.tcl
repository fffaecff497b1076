set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reports $::env(REPORTS_DIR)
source $::env(PLAN_TCL)

# The unit of an instance or pin: the first level of the instance's name,
# the partition itself, or the top's own.
proc unit_of {name} {
  set inst [regsub {/[^/]*$} $name ""]
  if {[regexp {^([^.]+)\.} $inst -> unit] || [regexp {^(u_port\d+)$} $inst -> unit]} {
    return $unit
  }
  return "kaslo_rda"
}

# CELLS BY UNIT
set units [dict create]
set total_cells 0
set total_area 0.0
set slvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match {TAPCELL*} [$master getName]]} {
    continue
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  set unit [unit_of [$inst getName]]
  dict update units $unit entry {
    lassign [expr {[info exists entry] ? $entry : {0 0.0}}] count sum
    set entry [list [incr count] [expr {$sum + $area}]]
  }
  incr total_cells
  set total_area [expr {$total_area + $area}]
  if {[string match {*_SL} [$master getName]]} {
    incr slvt
  }
}
set file [open $reports/cells.txt w]
puts $file [format "%-20s %8s %10s" unit cells "area um2"]
foreach {unit entry} [lsort -stride 2 -index 0 $units] {
  puts $file [format "%-20s %8d %10.1f" $unit {*}$entry]
}
puts $file [format "%-20s %8d %10.1f" total $total_cells $total_area]

# UTILIZATION
# Cells of both levels and the SRAMs over the top's core, as the outline
# was sized.
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set sram_area 0.0
set partitions 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] eq $::env(SRAM_NAME)} {
    set sram_area [expr {$sram_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  } elseif {[$master getName] eq "rda_port"} {
    incr partitions
  }
}
set used [expr {$total_area + $partitions * $plan_partition_cells + $sram_area}]
puts $file [format "utilization %.1f%% (top %.0f + %d partitions x %.0f + SRAMs %.0f um2 over %.0f um2)" \
  [expr {100 * $used / $core_area}] $total_area $partitions $plan_partition_cells $sram_area $core_area]
puts $file [format "SLVT %d of %d cells, %.1f%%" $slvt $total_cells [expr {100.0 * $slvt / max($total_cells, 1)}]]
close $file

# WORST PATH BY UNIT
# The worst setup path into each unit at the slow corner in functional mode.
set_mode func
set worst [dict create]
foreach path [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 \
                -slack_max 100 -sort_by_slack] {
  set pin [get_full_name [get_property $path endpoint]]
  set unit [unit_of $pin]
  if {![dict exists $worst $unit]} {
    dict set worst $unit [list $pin [get_property $path slack]]
  }
}
set file [open $reports/worst_by_unit.rpt w]
foreach {unit entry} [lsort -stride 2 -index 0 $worst] {
  lassign $entry pin slack
  puts $file [format "%-20s %10.1f  %s" $unit $slack $pin]
}
close $file
foreach {unit entry} [lsort -stride 2 -index 0 $worst] {
  report_checks -path_delay max -to [lindex $entry 0] -fields {fanout capacitance} -digits 1 -format full \
    >> $reports/worst_by_unit.rpt
}

# WIRES ACROSS VERTICAL CUTS
# Signal nets whose pins lie on both sides of a cut, every CUT_STEP um,
# against the horizontal tracks of the bus layer less the grid's straps.
set layer [[[ord::get_db] getTech] findLayer $::env(BUS_LAYER)]
set pitch [expr {double([$layer getPitch]) / $dbu}]
set straps [expr {ceil((2 * $::env(PDN_M6_WIDTH) + 2 * [$layer getSpacing] / double($dbu)) / $pitch)}]
set height [expr {double([$core dy]) / $dbu}]
set usable [expr {int($height / $pitch) - int($height / $::env(PDN_M6_PITCH)) * int($straps)}]
set step $::env(CUT_STEP)
set x0 [expr {[$core xMin] / double($dbu)}]
set count [expr {int(ceil([$core dx] / double($dbu) / $step))}]
set crossings [lrepeat $count 0]
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL"} {
    continue
  }
  set xs {}
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    if {$found} {
      lappend xs [expr {$x / double($dbu)}]
    }
  }
  foreach bterm [$net getBTerms] {
    lassign [$bterm getFirstPinLocation] found x y
    if {$found} {
      lappend xs [expr {$x / double($dbu)}]
    }
  }
  if {[llength $xs] < 2} {
    continue
  }
  set low [expr {max(0, int(ceil(([tcl::mathfunc::min {*}$xs] - $x0) / $step)))}]
  set high [expr {min($count - 1, int(floor(([tcl::mathfunc::max {*}$xs] - $x0) / $step)))}]
  for {set cut $low} {$cut <= $high} {incr cut} {
    lset crossings $cut [expr {[lindex $crossings $cut] + 1}]
  }
}
# M4 runs east-west in the band too, beside the SRAMs' and partitions' own
# layers, and is counted as a second figure.
set band_tracks [expr {int(floor($::env(BAND_HEIGHT) / 0.27) * 0.27 / ([[[[ord::get_db] getTech] findLayer M4] getPitch] / double($dbu)))}]
set file [open $reports/cuts.txt w]
puts $file "$::env(BUS_LAYER): $usable tracks beside the grid over [format %.2f $height] um, and $band_tracks on M4 in the band"
set worst_cut 0
for {set cut 0} {$cut < $count} {incr cut} {
  set wires [lindex $crossings $cut]
  puts $file [format "%8.1f %6d" [expr {$x0 + $cut * $step}] $wires]
  if {$wires > [lindex $crossings $worst_cut]} {
    set worst_cut $cut
  }
}
set wires [lindex $crossings $worst_cut]
set summary [format "worst cut at x = %.1f um: %d wires on %d tracks (%.0f%%), %.0f%% with M4 in the band" \
  [expr {$x0 + $worst_cut * $step}] $wires $usable [expr {100.0 * $wires / $usable}] \
  [expr {100.0 * $wires / ($usable + $band_tracks)}]]
puts $file $summary
close $file
puts "Placement: $total_cells cells of the top's own; $summary"

# SUPPLY DROP
# Static drop at the slow corner's supply, fed over the M7 straps, with the
# SRAMs at the specification's power and each partition at an estimate of
# its own. The top's cells take the timer's default activity.
foreach inst [$block getInsts] {
  switch [[$inst getMaster] getName] {
    rda_port {
      set_pdnsim_inst_power -inst [$inst getName] -power [expr {$::env(PARTITION_POWER_MW) / 1000.0}]
    }
    fakeram7_256x256 {
      set_pdnsim_inst_power -inst [$inst getName] -power [expr {$::env(SRAM_POWER_MW) / 1000.0}]
    }
  }
}
set_pdnsim_net_voltage -net VDD -voltage $::env(SUPPLY_VOLTS)
set_pdnsim_net_voltage -net VSS -voltage 0
foreach net {VDD VSS} {
  analyze_power_grid -net $net -source_type FULL -voltage_file $reports/ir_$net.csv
}
