source [file join [file dirname [info script]] read_level.tcl]

# LIMITS
set core_insertion_ps [env_or CORE_INSERTION_PS 595]
set core_partition_skew_ps [env_or CORE_PARTITION_SKEW_PS 80]
set core_block_skew_ps [env_or CORE_BLOCK_SKEW_PS 100]
set lane_insertion_ps [env_or LANE_INSERTION_PS 350]
set lane_skew_ps [env_or LANE_SKEW_PS 80]
set sram_early_ps [env_or SRAM_EARLY_PS {60 80}]

set failed 0
proc item {name passed text} {
  puts [format "%-4s  %s: %s" [expr {$passed ? "PASS" : "FAIL"}] $name $text]
  if {!$passed} {
    incr ::failed
  }
}

# ARRIVALS
# Insertion counts from the clock pin of the level, so the port's own
# arrival (its driving cell) is taken off. Skew is the spread of the latest
# rising arrivals over the sinks, at this corner alone.
proc arrivals {pins port} {
  set origin [get_property [get_ports $port] arrival_max_rise]
  set result {}
  foreach pin $pins {
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival] || $arrival > 1e20} {
      error "no clock arrival at [get_full_name $pin]"
    }
    lappend result [list [get_full_name $pin] [expr {$arrival - $origin}]]
  }
  return $result
}

proc spread {entries} {
  set sorted [lsort -real -index 1 $entries]
  return [list [lindex $sorted 0] [lindex $sorted end] \
    [expr {[lindex $sorted end 1] - [lindex $sorted 0 1]}]]
}

proc figure {value} {
  return [format "%.1f" $value]
}

# Register clock pins of a clock, and the SRAMs' clock pins apart.
proc sinks {clock} {
  set registers {}
  foreach pin [all_registers -clock [get_clocks $clock] -clock_pins] {
    if {![regexp {fakeram} [get_property [get_cells -of_objects $pin] ref_name]]} {
      lappend registers $pin
    }
  }
  set srams [get_pins -quiet -hierarchical -filter "name == clk" \
    -of_objects [get_cells -quiet -hierarchical -filter "ref_name =~ fakeram*"]]
  return [list $registers $srams]
}

# Each clock of the level with its kind, and its partition groups: the
# whole level for a partition, each partition instance for a flat top.
set clocks {}
foreach clock [all_clocks] {
  set name [get_full_name $clock]
  set port [get_full_name [lindex [get_property $clock sources] 0]]
  lappend clocks [list $name $port [expr {$name eq "core_clk" ? "core" : [regexp {rx[ab]_clk$} $name] ? "lane" : "other"}]]
}
if {![llength [lsearch -all -index 2 $clocks core]] || ![llength [lsearch -all -index 2 $clocks lane]]} {
  error "the constraints define no core clock or no lane clock"
}
puts "clock report: $design at the $corner corner, parasitics $parasitics"
puts "clock report: $sources"

foreach entry $clocks {
  lassign $entry clock port kind
  if {$kind eq "other"} {
    continue
  }
  set cells [tree_cells $port]
  if {$cells < 0} {
    error "the clock port $port has no net in the database"
  }
  lassign [sinks $clock] registers srams
  if {$kind eq "lane"} {
    set srams {}
  }
  if {[llength $registers] == 0} {
    item "$clock/sinks" 0 "no register clock pins on $clock"
    continue
  }
  if {$cells == 0} {
    item "$clock/tree" 0 "$port reaches [llength $registers] register clock pins with no buffer: no clock tree, so insertion and skew are not measured"
    continue
  }
  set timed [arrivals $registers $port]
  lassign [spread $timed] earliest latest skew
  set limit [expr {$kind eq "core" ? $core_insertion_ps : $lane_insertion_ps}]
  item "$clock/insertion" [expr {[lindex $latest 1] <= $limit}] \
    "[figure [lindex $latest 1]] ps from $port at [lindex $latest 0], [llength $registers] register clock pins, $cells tree cells (at most $limit)"

  if {$kind eq "lane"} {
    item "$clock/skew" [expr {$skew <= $lane_skew_ps}] "[figure $skew] ps, [figure [lindex $earliest 1]] to [figure [lindex $latest 1]] ps (at most $lane_skew_ps)"
  } elseif {$flat} {
    item "$clock/skew_block" [expr {$skew <= $core_block_skew_ps}] "[figure $skew] ps over the block (at most $core_block_skew_ps)"
    foreach instance $instances {
      set name [get_full_name $instance]
      set own [lsearch -all -inline -glob -index 0 $timed "$name/*"]
      if {![llength $own]} {
        item "$clock/skew_$name" 0 "no register clock pins inside $name"
        continue
      }
      lassign [spread $own] low high part
      item "$clock/skew_$name" [expr {$part <= $core_partition_skew_ps}] "[figure $part] ps over [llength $own] pins (at most $core_partition_skew_ps)"
    }
  } elseif {$design eq [env_or PARTITION_DESIGN rda_port]} {
    item "$clock/skew" [expr {$skew <= $core_partition_skew_ps}] "[figure $skew] ps, [figure [lindex $earliest 1]] to [figure [lindex $latest 1]] ps (at most $core_partition_skew_ps)"
  } else {
    item "$clock/skew" [expr {$skew <= $core_block_skew_ps}] "[figure $skew] ps over the top's own registers, partitions left out (at most $core_block_skew_ps)"
  }

  # The SRAMs are clocked early on purpose, by the window given, against the
  # mean arrival at the registers.
  if {[llength $srams]} {
    set mean [expr {[tcl::mathop::+ {*}[lmap pair $timed {lindex $pair 1}]] / [llength $timed]}]
    set early [lmap pair [arrivals $srams $port] {expr {$mean - [lindex $pair 1]}}]
    set least [tcl::mathfunc::min {*}$early]
    set most [tcl::mathfunc::max {*}$early]
    lassign $sram_early_ps low high
    item "$clock/sram_early" [expr {$least >= $low && $most <= $high}] \
      "[llength $srams] SRAM clock pins [figure $least] to [figure $most] ps ahead of the registers' mean (window $low to $high)"
  }
}
puts "clock report: $failed failed"
if {$failed} {
  exit 1
}
