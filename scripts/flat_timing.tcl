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
puts "flat timing: $sources"

# A failing endpoint's class is the block or register group at each end,
# with bit, bank and partition numbers taken out.
proc endpoint_class {name} {
  regsub -all {\[[0-9]+\]} $name {[N]} name
  regsub -all {(u_port|phy)[0-9]+} $name {\1N} name
  regsub {\$_.*$} $name {} name
  set levels [split $name .]
  if {[llength $levels] > 2} {
    set levels [lrange $levels 0 1]
  } elseif {[llength $levels] == 2} {
    set levels [lrange $levels 0 0]
  }
  return [join $levels .]
}

# PARASITICS
# Every driver with a load must have extracted parasitics. Outputs that
# drive nothing (an adder's unused carry) are left aside.
set file [file join $out flat_annotation_$corner.rpt]
report_parasitic_annotation -report_unannotated > $file
set section ""
set missing {}
set partial 0
set report [open $file r]
foreach line [split [read $report] \n] {
  if {[regexp {^Found \d+ (partially )?unannotated} $line -> kind]} {
    set section [expr {$kind eq "" ? "none" : "partial"}]
    continue
  }
  set name [string trim $line]
  if {$name eq "" || $section eq ""} {
    continue
  }
  if {$section eq "partial"} {
    incr partial
    continue
  }
  set pin [get_pins -quiet $name]
  if {![llength $pin]} {
    set pin [get_ports -quiet $name]
  }
  if {![llength $pin]} {
    lappend missing $name
    continue
  }
  set net [get_nets -quiet -of_objects $pin]
  if {[llength $net] && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
    lappend missing $name
  }
}
close $report
if {$section ne "partial"} {
  error "the annotation report $file has no line that counts partly annotated drivers"
}
puts [format "%-4s  parasitics: %d loaded drivers without parasitics%s, %d partly annotated" \
  [expr {[llength $missing] ? "FAIL" : "PASS"}] [llength $missing] \
  [expr {[llength $missing] ? " ([join [lrange $missing 0 4] {, }])" : ""}] $partial]
set failed [expr {[llength $missing] > 0}]

# SLACK BY SCENE
# The worst setup and hold path of each scene, and the five worst of each
# in a report of its own.
foreach mode $modes {
  set scene ${mode}_$corner
  set file [file join $out flat_$scene.rpt]
  set report [open $file w]
  puts $report $sources
  close $report
  report_checks -scene $scene -path_delay max -group_path_count 5 -fields {slew capacitance fanout} >> $file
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

  # FAILING ENDPOINTS BY CLASS
  set file [file join $out flat_${scene}_classes.rpt]
  set report [open $file w]
  puts $report $sources
  foreach side {max min} check {setup hold} {
    set paths [find_timing_paths -scene $scene -path_delay $side -group_path_count 1000000 -endpoint_path_count 1 \
      -slack_max 0 -sort_by_slack]
    set counts [dict create]
    set worst [dict create]
    foreach path $paths {
      set start [get_full_name [get_property $path startpoint]]
      set end [get_full_name [get_property $path endpoint]]
      set class "[endpoint_class $start] to [endpoint_class $end]"
      dict incr counts $class
      if {![dict exists $worst $class]} {
        dict set worst $class [list [get_property $path slack] $start $end]
      }
    }
    puts $report "\n$scene $check: [llength $paths] failing endpoints\n"
    puts $report [format "%9s %9s  %s" endpoints worst class]
    dict for {class count} $counts {
      lassign [dict get $worst $class] slack start end
      puts $report [format "%9d %9.1f  %s (%s to %s)" $count $slack $class $start $end]
    }
    puts [format "flat timing: %s/%s, %d failing endpoints in %d classes" $scene $check [llength $paths] [dict size $counts]]
  }
  close $report
}
puts "flat timing: $failed failed"
if {$failed} {
  exit 1
}
