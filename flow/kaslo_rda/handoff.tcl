set step $::env(HANDOFF_STEP)

# STANDALONE CHECK
# Runs in plain Tcl. A handed-off SDC may not source a file, nor call a
# procedure that the project's constraints define or source, such as the
# sign-off helper's at_mean_arrival. Command words are those at the start
# of a command and right after an open bracket.
if {$step eq "standalone"} {
  set libraries [glob -nocomplain [file join $::env(SDC_DIR) *.sdc]]
  foreach file $libraries {
    set channel [open $file]
    foreach {-> sourced} [regexp -all -inline -line {^\s*source\s+(/\S+)\s*$} [read $channel]] {
      lappend libraries $sourced
    }
    close $channel
  }
  set procedures {}
  foreach file [lsort -unique $libraries] {
    set channel [open $file]
    foreach {-> name} [regexp -all -inline -line {^\s*proc\s+(?:\S*::)?(\w+)\s} [read $channel]] {
      lappend procedures $name
    }
    close $channel
  }
  if {![llength $procedures]} {
    puts stderr "handoff: no procedure found in [join $libraries { }]"
    exit 1
  }
  set files [expr {[info exists ::env(CHECK_SDC_FILES)] ? $::env(CHECK_SDC_FILES) : {}}]
  if {![llength $files]} {
    puts stderr "handoff: no SDC to check"
    exit 1
  }
  set faults 0
  foreach file $files {
    if {![file exists $file] || [file size $file] == 0} {
      puts stderr "handoff: $file is missing or empty"
      incr faults
      continue
    }
    set channel [open $file]
    set lines [split [read $channel] "\n"]
    close $channel
    set number 0
    set continued 0
    foreach line $lines {
      incr number
      if {$continued} {
        set words [regexp -all -inline {[\[;]\s*([^\s\[\]{};"]+)} $line]
      } elseif {[regexp {^\s*#} $line]} {
        set words {}
      } else {
        set words [regexp -all -inline {(?:^|[\[;])\s*([^\s\[\]{};"]+)} $line]
      }
      foreach {-> word} $words {
        if {$word eq "source" || [namespace tail $word] in $procedures} {
          puts stderr "handoff: $file line $number calls $word"
          incr faults
        }
      }
      set continued [regexp {\\$} $line]
    }
  }
  if {$faults} {
    exit 1
  }
  puts "handoff: [llength $files] SDC files stand alone ([llength [lsort -unique $procedures]] procedures checked)"
  exit 0
}

set design $::env(DESIGN_NAME)
set out $::env(RESULTS_DIR)

# Worst slack of each path group in one scene, and the setup check's
# findings, for the read-back to compare.
proc timing_summary {file args} {
  set lines {}
  foreach side {max min} {
    with_output_to_variable text [list report_checks {*}$args -path_delay $side -format slack_only]
    set groups 0
    foreach line [split $text "\n"] {
      if {[regexp {^(\S+)\s+(-?[0-9.]+)$} $line -> group slack] && $group ne "Group"} {
        lappend lines "$side $group $slack"
        incr groups
      }
    }
    if {!$groups} {
      error "handoff: no $side slack in the report:\n$text"
    }
  }
  with_output_to_variable text {check_setup -verbose}
  foreach line [split $text "\n"] {
    if {[string trim $line] ne ""} {
      lappend lines "check $line"
    }
  }
  set channel [open $file w]
  puts $channel [join $lines "\n"]
  close $channel
  return $lines
}

# VIEWS
# One corner a session, so that no view takes another corner's delays. The
# constraints lose their input driving cells, whose delay would otherwise
# be counted into every arc and make hold at the block's pins look better
# than it is.
if {$step in {slow typical fast}} {
  set_thread_count $::env(HANDOFF_THREADS)
  foreach lib $::env(VIEW_LIB_FILES) {
    read_liberty $lib
  }
  read_db $::env(DESIGN_DB)

  set views [file join $out view_constraints]
  file mkdir $views
  foreach file [glob [file join $::env(SDC_DIR) $design.*.sdc]] {
    set channel [open $file]
    set lines [split [read $channel] "\n"]
    close $channel
    set channel [open [file join $views [file tail $file]] w]
    puts -nonewline $channel [join [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell\s}] "\n"]
    close $channel
  }
  set ::clock_tree_built 1
  read_sdc [file join $views $design.func.sdc]
  set_propagated_clock [all_clocks]
  read_spef $::env(SPEF_FILE)

  write_timing_model -library_name ${design}_$step -cell_name $design [file join $out ${design}_$step.lib]
  if {$step eq "slow"} {
    write_abstract_lef -bloat_occupied_layers [file join $out $design.lef]
  }
}

# CONSTRAINTS
# Each mode's constraints as the final database's timing holds them, every
# value expanded, so that they need neither the project's files nor its
# procedures. The port budgets are read again once the extracted wires are
# in, so that their reference pins follow the final clock latencies. The
# wires are then read once more, because the timer takes a load set after
# them at its unextracted value.
if {$step eq "constraints"} {
  source [file join [file dirname [info script]] .. read_design.tcl]
  set ::clock_tree_built 1
  source [file join [file dirname [info script]] scenes.tcl]
  set_thread_count $::env(HANDOFF_THREADS)
  read_spef $::env(SPEF_FILE)
  foreach mode $::env(MODES) {
    read_sdc -mode $mode [file join $::env(SDC_DIR) $design.$mode.sdc]
    set_mode $mode
    set_propagated_clock [all_clocks]
  }
  read_spef $::env(SPEF_FILE)
  foreach mode $::env(MODES) {
    set_mode $mode
    set sdc [file join $out $design.$mode.sdc]
    write_sdc -mode $mode -map_hpins $sdc
    foreach corner $::env(CORNERS) {
      timing_summary [file join $out reference_${mode}_$corner.txt] -scene ${mode}_$corner
    }

    # The writer names the slow library of each driving cell, which a
    # session at another corner does not hold, so the cell is left to be
    # found in whichever library is read, as the project's SDC has it.
    set channel [open $sdc]
    set text [read $channel]
    close $channel
    set channel [open $sdc w]
    puts -nonewline $channel [regsub -all -line {^(set_driving_cell) -library \S+} $text {\1}]
    close $channel
  }
}

# READ-BACK
# A session of its own reads each written mode alone on the hand-off
# netlist and wires, at one corner (the slow one unless CHECK_CORNER names
# another), and must find the same slack in every path group and the same
# setup check findings as the database.
if {$step eq "check"} {
  set mode $::env(CHECK_MODE)
  set corner [expr {[info exists ::env(CHECK_CORNER)] ? $::env(CHECK_CORNER) : "slow"}]
  set sdc [file join $out $design.$mode.sdc]

  set_thread_count $::env(HANDOFF_THREADS)
  foreach lef $::env(CHECK_LEF_FILES) {
    read_lef $lef
  }
  foreach lib $::env(CHECK_LIB_FILES) {
    read_liberty $lib
  }
  read_verilog [file join $out $design.v]
  link_design $design
  read_sdc $sdc
  read_spef [file join $out ${design}_$corner.spef]

  set found [timing_summary [file join $out check_${mode}_$corner.txt]]
  set channel [open [file join $out reference_${mode}_$corner.txt]]
  set expected [split [string trimright [read $channel] "\n"] "\n"]
  close $channel
  if {[llength $found] != [llength $expected]} {
    error "handoff: $mode read back gives [llength $found] summary lines, the database [llength $expected]"
  }
  foreach line $found reference $expected {
    if {[regexp {^(max|min) (\S+) (\S+)$} $line -> side group slack]
        && [regexp {^(max|min) (\S+) (\S+)$} $reference -> reference_side reference_group reference_slack]
        && $side eq $reference_side && $group eq $reference_group} {
      if {abs($slack - $reference_slack) > $::env(CHECK_TOLERANCE)} {
        error "handoff: $mode $side slack of $group is $slack ps read back, $reference_slack ps in the database"
      }
    } elseif {$line ne $reference} {
      error "handoff: $mode read back gives '$line' where the database gives '$reference'"
    }
  }
  puts "Hand-off constraints for $mode at $corner: [llength $found] summary lines match the database"
}
