source [file join [file dirname [info script]] read_level.tcl]

# LIMITS
set delay_ps [env_or GRAY_DELAY_PS 800]
set skew_ps [env_or GRAY_SKEW_PS 150]

set failed 0
proc item {name passed text} {
  puts [format "%-4s  %s: %s" [expr {$passed ? "PASS" : "FAIL"}] $name $text]
  if {!$passed} {
    incr ::failed
  }
}

# BUSES
# Every Gray pointer register of an elastic buffer, grouped by bus, with
# the first stage of the synchronizer that it feeds.
set buses [dict create]
foreach cell [get_cells -quiet -hierarchical {*u_buffer_*.wr_gray* *u_buffer_*.rd_gray*}] {
  set name [get_full_name $cell]
  if {![regexp {^(.*u_buffer_[^.]*)\.(wr|rd)_gray\[(\d+)\]} $name -> buffer side bit]} {
    error "cannot tell the bus and bit of $name"
  }
  dict set buses "$buffer.${side}_gray" $bit $cell
}
if {[dict size $buses] == 0} {
  error "no Gray pointer register matches *u_buffer_*.wr_gray or rd_gray in $design"
}
puts "Gray report: $design at the $corner corner, parasitics $parasitics, [dict size $buses] buses"
puts "Gray report: $sources"
if {[llength $ideal]} {
  puts "Gray report: no clock tree on [join $ideal {, }], so those clocks are ideal and skew leaves out the launching registers' clock skew"
}

# PATHS
# The bound is set with -ignore_clock_latency, so a path's arrival at the
# synchronizer's D pin is the datapath delay from the launching clock pin.
# Bit-to-bit skew adds each launching register's clock latency back, so it
# is the spread of the D pins' arrivals from the launching clock's edge.
# A bit that is timed between the clocks instead has lost its bound, and
# fails, because its arrival would then count the clock latency too.
foreach bus [lsort [dict keys $buses]] {
  regexp {^(.*)\.(wr|rd)_gray$} $bus -> buffer side
  set delays {}
  set arrivals {}
  set problems {}
  set unbounded {}
  set stages [dict create]
  foreach pin [get_pins -quiet "$buffer.u_${side}_gray_sync.stage*/D"] {
    if {[regexp {stage\\?\[(\d+)\\?\]} [get_full_name $pin] -> bit]} {
      dict lappend stages $bit $pin
    }
  }
  foreach bit [lsort -integer [dict keys [dict get $buses $bus]]] {
    set cell [dict get $buses $bus $bit]
    set capture [expr {[dict exists $stages $bit] ? [dict get $stages $bit] : {}}]
    if {[llength $capture] != 1} {
      lappend problems "bit $bit has [llength $capture] synchronizer inputs"
      continue
    }
    set paths [find_timing_paths -from $cell -to $capture -path_delay max -group_path_count 1 -endpoint_path_count 1]
    if {[llength $paths] != 1} {
      lappend problems "bit $bit has no timed path"
      continue
    }
    set path [lindex $paths 0]
    if {![$path is_path_delay]} {
      lappend unbounded $bit
      continue
    }
    set clock_pin [get_pins -of_objects $cell -filter "is_register_clock == 1"]
    if {[llength $clock_pin] != 1} {
      lappend problems "bit $bit has no single clock pin"
      continue
    }
    set delay [get_property $path arrival]
    lappend delays [list $bit $delay]
    lappend arrivals [expr {$delay + [get_property $clock_pin arrival_max_rise]}]
  }
  if {[llength $unbounded]} {
    lappend problems "bits [join $unbounded {, }] are timed between clocks, not under a delay bound"
  }
  if {[llength $problems]} {
    item "$bus/paths" 0 [join $problems "; "]
    continue
  }
  set worst [lindex [lsort -real -decreasing -index 1 $delays] 0]
  item "$bus/delay" [expr {[lindex $worst 1] <= $delay_ps}] \
    [format "%.1f ps at bit %d of %d (at most %s)" [lindex $worst 1] [lindex $worst 0] [llength $delays] $delay_ps]
  set skew [expr {[tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals]}]
  item "$bus/skew" [expr {$skew <= $skew_ps}] [format "%.1f ps bit to bit (at most %s)" $skew $skew_ps]
}
puts "Gray report: $failed failed"
if {$failed} {
  exit 1
}
