source [file join [file dirname [info script]] read_level.tcl]

if {!$flat} {
  error "flat timing needs PARTITION_NETLIST, with TOP_NETLIST, TOP_SPEF and PARTITION_SPEF"
}
if {[llength $ideal]} {
  error "no clock tree on [join $ideal {, }]: flat timing needs the routed levels"
}
set out [need_env REPORTS_DIR]
file mkdir $out
puts "flat timing: $design with [llength $instances] partitions at the $corner corner, modes [join $modes {, }]"

# SLACK BY SCENE
# The worst setup and hold path of each scene, and the five worst of each
# in a report of its own.
set failed 0
foreach mode $modes {
  set scene ${mode}_$corner
  set file [file join $out flat_$scene.rpt]
  report_checks -scene $scene -path_delay max -group_path_count 5 -fields {slew capacitance fanout} > $file
  report_checks -scene $scene -path_delay min -group_path_count 5 >> $file
  foreach side {max min} check {setup hold} {
    set paths [find_timing_paths -scene $scene -path_delay $side -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
    if {![llength $paths]} {
      puts "FAIL  $scene/$check: no timed path"
      incr failed
      continue
    }
    set worst [lindex $paths 0]
    set slack [get_property $worst slack]
    set endpoint [get_full_name [get_property $worst endpoint]]
    puts [format "%-4s  %s/%s: %.1f ps at %s" [expr {$slack >= 0 ? "PASS" : "FAIL"}] $scene $check $slack $endpoint]
    incr failed [expr {$slack < 0}]
  }
}
puts "flat timing: $failed failed"
if {$failed} {
  exit 1
}
