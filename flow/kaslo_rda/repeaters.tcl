# PLANNED REPEATERS
# A net whose sinks lie more than REPEATER_SPACING um along the strip from
# its driver gets a chain of REPEATER_CELL towards each side, one every
# REPEATER_SPACING um, each at the mean height of the sinks still ahead of
# it. Every sink hangs on the last repeater before it. The repeaters are
# held, so that repair can only add to them, and the legalizer finds their
# sites.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set spacing [expr {round($::env(REPEATER_SPACING) * $dbu)}]
set repeater_master [[ord::get_db] findMaster $::env(REPEATER_CELL)]
set planned_nets {}
set planned_repeaters 0

proc planned_repeater {name x y input} {
  global block repeater_master planned_repeaters
  set inst [odb::dbInst_create $block $repeater_master $name]
  $inst setLocation [expr {round($x)}] [expr {round($y)}]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input
  set output [odb::dbNet_create $block ${name}_out]
  [$inst findITerm Y] connect $output
  incr planned_repeaters
  return $output
}

foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL" || [$net isSpecial] || [llength [$net getBTerms]]} continue
  set driver ""
  set sinks {}
  set skip 0
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$inst isDoNotTouch] || [[$iterm getMTerm] getSigType] eq "CLOCK"} {
      set skip 1
      break
    }
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } else {
      lassign [$iterm getAvgXY] found x y
      if {!$found} {
        set skip 1
        break
      }
      lappend sinks [list $x $y $iterm]
    }
  }
  if {$skip || $driver eq "" || ![llength $sinks]} continue
  if {[string match ICG* [[[$driver getInst] getMaster] getName]]} continue
  lassign [$driver getAvgXY] found driver_x driver_y
  if {!$found} continue

  set far [tcl::mathfunc::max {*}[lmap sink $sinks { expr {abs([lindex $sink 0] - $driver_x)} }]]
  if {$far <= $spacing} continue
  lappend planned_nets [$net getName]
  foreach side {-1 1} {
    set ahead [lsort -integer -index 0 [lmap sink $sinks {
      set distance [expr {$side * ([lindex $sink 0] - $driver_x)}]
      expr {$distance > $spacing ? [list $distance {*}[lrange $sink 1 2]] : [continue]}
    }]]
    set input $net
    set step 1
    while {[llength $ahead]} {
      set y [expr {[tcl::mathop::+ {*}[lmap sink $ahead { lindex $sink 1 }]] / double([llength $ahead])}]
      set x [expr {$driver_x + $side * $step * $spacing}]
      set input [planned_repeater "planned_[$net getId]_[expr {$side > 0 ? "east" : "west"}]$step" $x $y $input]
      set next_limit [expr {($step + 1) * $spacing}]
      set rest {}
      foreach sink $ahead {
        if {[lindex $sink 0] < $next_limit} {
          set iterm [lindex $sink 2]
          $iterm disconnect
          $iterm connect $input
        } else {
          lappend rest $sink
        }
      }
      set ahead $rest
      incr step
    }
  }
}
foreach inst [$block getInsts] {
  if {[string match planned_* [$inst getName]]} {
    set_dont_touch [get_cells [$inst getName]]
  }
}
puts "Planned repeaters: $planned_repeaters on [llength $planned_nets] nets, every $::env(REPEATER_SPACING) um"
