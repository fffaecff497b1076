# TIMING BY SCENE
# One summary line for each scene, side and clock, then the worst paths, and
# the failing endpoints counted by the unit (top instance) that they lie in.
set summary [open $::env(REPORTS_DIR)/timing_summary.txt w]
foreach scene $::env(REPORT_SCENES) {
  set mode [regsub {_[^_]+$} $scene ""]
  set_mode $mode
  foreach side {max min} {
    set file $::env(REPORTS_DIR)/slack_${scene}_$side.rpt
    report_checks -scene $scene -path_delay $side -format slack_only > $file
    set channel [open $file]
    foreach line [split [read $channel] "\n"] {
      if {[regexp {^(\S+)\s+(-?[0-9.]+)$} $line -> group slack] && $group ne "Group"} {
        puts $summary "$scene $side $group $slack"
      }
    }
    close $channel
  }

  set file $::env(REPORTS_DIR)/paths_$scene.rpt
  report_checks -scene $scene -path_delay max -group_path_count 5 -fields {slew capacitance fanout} > $file
  report_checks -scene $scene -path_delay min -group_path_count 5 >> $file

  set file $::env(REPORTS_DIR)/failing_$scene.rpt
  report_checks -scene $scene -path_delay max -slack_max 0 -format end \
    -group_path_count 100000 -endpoint_path_count 1 > $file
  set channel [open $file]
  set units [dict create]
  foreach line [split [read $channel] "\n"] {
    if {[regexp {^(\S+) \(\S+\)\s+\S+\s+\S+\s+(-[0-9.]+) \(VIOLATED\)} $line -> endpoint slack]} {
      set unit [expr {[regexp {^([^./]+)\.} $endpoint -> name] ? $name : "own registers"}]
      dict lappend units $unit $slack
    } elseif {[regexp {^(\S+)\s+\S+\s+\S+\s+(-[0-9.]+) \(VIOLATED\)} $line -> endpoint slack]} {
      dict lappend units "output ports" $slack
    }
  }
  close $channel
  set file [open $::env(REPORTS_DIR)/failing_units_$scene.rpt w]
  puts $file [format "%-28s %10s %10s" unit endpoints worst]
  foreach {unit slacks} [lsort -stride 2 -index 0 $units] {
    puts $file [format "%-28s %10d %10.1f" $unit [llength $slacks] [tcl::mathfunc::min {*}$slacks]]
  }
  close $file
}
set_mode [lindex $::env(MODES) 0]
close $summary
