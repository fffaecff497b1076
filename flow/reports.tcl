# TIMING BY SCENE
# One summary line for each scene, side and clock, then the worst paths, and
# the endpoints near or past their limit counted by the unit (top instance)
# that they lie in.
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
  foreach side {max min} {
    set file $::env(REPORTS_DIR)/tns_${scene}_$side.rpt
    report_tns -$side > $file
    set channel [open $file]
    if {[regexp {(-?[0-9.]+)\s*$} [string trim [read $channel]] -> total]} {
      puts $summary "$scene $side tns $total"
    }
    close $channel
  }

  set file $::env(REPORTS_DIR)/paths_$scene.rpt
  report_checks -scene $scene -path_delay max -group_path_count 5 -fields {slew capacitance fanout} > $file
  report_checks -scene $scene -path_delay min -group_path_count 5 >> $file

  # Endpoints under REPORT_SLACK ps, counted by unit, worst first.
  set file $::env(REPORTS_DIR)/endpoints_$scene.rpt
  report_checks -scene $scene -path_delay max -slack_max $::env(REPORT_SLACK) -format end \
    -group_path_count 100000 -endpoint_path_count 1 > $file
  set channel [open $file]
  set units [dict create]
  foreach line [split [read $channel] "\n"] {
    if {[regexp {^(\S+) \(\S+\)\s+\S+\s+\S+\s+(-?[0-9.]+) \((VIOLATED|MET)\)} $line -> endpoint slack]} {
      set unit [expr {[regexp {^([^./]+)\.} $endpoint -> name] ? $name : "own registers"}]
      dict lappend units $unit $slack
    } elseif {[regexp {^(\S+)\s+\S+\s+\S+\s+(-?[0-9.]+) \((VIOLATED|MET)\)} $line -> endpoint slack]} {
      dict lappend units "output ports" $slack
    }
  }
  close $channel
  set file [open $::env(REPORTS_DIR)/units_$scene.rpt w]
  puts $file [format "%-24s %9s %9s %9s" unit "below" failing worst]
  set rows [lmap {unit slacks} $units { list $unit [llength $slacks] [llength [lsearch -all -regexp $slacks {^-}]] [tcl::mathfunc::min {*}$slacks] }]
  foreach row [lsort -real -index 3 $rows] {
    puts $file [format "%-24s %9d %9d %9.1f" {*}$row]
  }
  close $file
}
set_mode [lindex $::env(MODES) 0]
close $summary
