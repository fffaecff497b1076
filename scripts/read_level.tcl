proc need_file {path what} {
  if {$path eq ""} {
    error "$what is not given"
  }
  if {![file readable $path]} {
    error "$what $path does not exist"
  }
  return $path
}

proc need_env {name} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    error "the variable $name is not set"
  }
  return [string trim $::env($name)]
}

proc env_or {name default} {
  if {[info exists ::env($name)] && [string trim $::env($name)] ne ""} {
    return [string trim $::env($name)]
  }
  return $default
}

# LIBRARIES
set corner [env_or CORNER slow]
if {$corner ni {slow typical fast}} {
  error "CORNER is $corner, not slow, typical or fast"
}
read_lef [need_file [need_env TECH_LEF] "the technology LEF"]
foreach lef [concat [need_env SC_LEF] [env_or EXTRA_LEFS ""]] {
  read_lef [need_file $lef "the LEF"]
}
foreach lib [concat [need_env [string toupper $corner]_LIB_FILES] [env_or EXTRA_LIBS ""]] {
  read_liberty [need_file $lib "the Liberty file"]
}

# DESIGN
set design [need_env DESIGN_NAME]
set flat [expr {[env_or PARTITION_NETLIST ""] ne ""}]
if {$flat} {
  read_verilog [need_file [need_env TOP_NETLIST] "the top's netlist"]
  read_verilog [need_file [need_env PARTITION_NETLIST] "the partition's netlist"]
  link_design -hier $design
  set instances [get_cells -quiet -filter "is_hierarchical == 1" [need_env PARTITION_INSTANCES]]
  if {[llength $instances] == 0} {
    error "no partition instance matches $::env(PARTITION_INSTANCES)"
  }
} else {
  set database [need_file [need_env LEVEL_DB] "the database"]
  switch -- [file extension $database] {
    .odb { read_db $database }
    .def { read_def $database }
    default { error "the database $database is neither .odb nor .def" }
  }
}
if {[sta::network_leaf_instance_count] == 0} {
  error "the design $design has no cells"
}

# CONSTRAINTS
set modes [env_or MODES func]
foreach mode $modes {
  read_sdc -mode $mode [need_file [file join [env_or SDC_DIR constraints] $design.$mode.sdc] "the constraints"]
}
foreach mode $modes {
  define_scene ${mode}_$corner -mode $mode -liberty [concat $::env([string toupper $corner]_LIB_FILES) [env_or EXTRA_LIBS ""]]
}

# PARASITICS
# A flat run takes extracted parasitics only. A single level falls back to
# the placement estimate when no SPEF is named, and says so.
if {$flat} {
  read_spef [need_file [need_env TOP_SPEF] "the top's SPEF"]
  foreach instance $instances {
    read_spef -path [get_full_name $instance] [need_file [need_env PARTITION_SPEF] "the partition's SPEF"]
  }
  set parasitics "extracted"
} elseif {[env_or LEVEL_SPEF ""] ne ""} {
  read_spef [need_file $::env(LEVEL_SPEF) "the SPEF"]
  set parasitics "extracted"
} else {
  source [need_file [need_env SET_RC_TCL] "the kit's wire RC script"]
  estimate_parasitics -placement
  set parasitics "estimated from placement"
}
# CLOCKS
# A clock is propagated only once its tree is built. Before that its port
# drives every sink over one net, and a propagated arrival or slew there
# would say nothing about the tree to come, so the clock stays ideal.
proc tree_cells {port} {
  set bterm [[ord::get_db_block] findBTerm $port]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    return -1
  }
  set cells 0
  set waiting [list [$bterm getNet]]
  set seen [dict create]
  while {[llength $waiting]} {
    set net [lindex $waiting end]
    set waiting [lrange $waiting 0 end-1]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || ![regexp {^(BUF|INV|HB|CKINV|CLKBUF|ICG)} [[$inst getMaster] getName]]} {
        continue
      }
      if {![string match ICG* [[$inst getMaster] getName]]} {
        incr cells
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend waiting [$output getNet]
        }
      }
    }
  }
  return $cells
}

# Each mode holds clocks of its own, so each is propagated in its mode.
set ideal {}
foreach mode $modes {
  set_mode $mode
  foreach clock [all_clocks] {
    set port [get_full_name [lindex [get_property $clock sources] 0]]
    if {[tree_cells $port] > 0} {
      set_propagated_clock $clock
    } elseif {[get_full_name $clock] ni $ideal} {
      lappend ideal [get_full_name $clock]
    }
  }
}

# PORT BUDGETS
# The constraints count port delays from the registers' mean clock
# arrival, which they can find only with the trees built, propagated and
# annotated. They are read again now, as the flow does after the tree.
if {![llength $ideal]} {
  set ::clock_tree_built 1
  foreach mode $modes {
    read_sdc -mode $mode [file join [env_or SDC_DIR constraints] $design.$mode.sdc]
    set_mode $mode
    set_propagated_clock [all_clocks]
  }
}

# PARTITION CONSTRAINTS
# In a flat run every partition instance takes its own exceptions again,
# from the partition's constraints of the same mode, with each cell, pin
# and net name put under the instance. What the partition sets on its ports
# and clocks is left to the top's constraints, which time those pins in the
# flat netlist, and so is an exception that names a port or a clock. Any
# other constraint command stops the run, as does a name that matches
# nothing under the instance.
namespace eval partition_sdc {
  variable instance ""
  variable folder ""
  variable applied 0
  variable left [dict create]

  proc note {what} {
    variable left
    dict incr left $what
  }

  proc under {command arguments} {
    variable instance
    if {[llength $arguments] != 1 || [string match -* [lindex $arguments 0]]} {
      error "$command [join $arguments] in the partition's constraints: only a list of names is read under an instance"
    }
    set names [lmap pattern [lindex $arguments 0] {string cat $instance / $pattern}]
    set found [::$command -quiet $names]
    if {![llength $found]} {
      error "$command [lindex $arguments 0] matches nothing under $instance"
    }
    return $found
  }
  proc get_cells {args} { under get_cells $args }
  proc get_pins {args} { under get_pins $args }
  proc get_nets {args} { under get_nets $args }

  # Ports and clocks of the partition stand as marks.
  proc get_ports {args} { lmap name [lindex $args end] {string cat port: $name} }
  proc all_inputs {args} { return port:inputs }
  proc all_outputs {args} { return port:outputs }
  proc get_clocks {args} { lmap name [lindex $args end] {string cat clock: $name} }
  proc all_clocks {args} { return clock:all }
  proc at_mean_arrival {clock} { list -clock clock:$clock }

  proc outside {arguments} {
    foreach argument $arguments {
      foreach word $argument {
        if {[regexp {^(port|clock):} $word]} {
          return 1
        }
      }
    }
    return 0
  }

  foreach command {set_max_delay set_min_delay set_false_path set_multicycle_path set_disable_timing} {
    proc $command {args} [string map [list COMMAND $command] {
      variable applied
      if {[outside $args]} {
        note "COMMAND on ports or clocks"
        return
      }
      ::COMMAND {*}$args
      incr applied
    }]
  }
  foreach command {create_clock set_clock_uncertainty set_driving_cell set_load set_input_delay set_output_delay} {
    proc $command {args} [list note $command]
  }
  proc set_case_analysis {args} {
    if {![outside $args]} {
      error "set_case_analysis [join $args] in the partition's constraints: only its ports are handled"
    }
    note set_case_analysis
  }
  # The top sets the same derates over the whole block.
  proc set_timing_derate {args} {
    if {[llength $args] > 2} {
      error "set_timing_derate [join $args] in the partition's constraints: only a global derate is handled"
    }
    note set_timing_derate
  }

  # A file is read in a frame of its own, so that its variables stay apart
  # from the script's. Files beside it are read in the same way, others serve
  # the port budgets only, which are left to the top.
  proc read_under {file} {
    ::source $file
  }
  proc source {file} {
    variable folder
    if {[file normalize [file dirname $file]] ne $folder} {
      note "source [file tail $file]"
      return
    }
    uplevel 1 [list ::source $file]
  }

  foreach command [info commands ::*] {
    set name [namespace tail $command]
    if {[regexp {^(set_|create_|remove_|reset_|group_path$)} $name] && [info commands [namespace current]::$name] eq ""} {
      proc $name {args} [list error "$name in the partition's constraints is not handled under an instance"]
    }
  }
}

if {$flat} {
  set partition_sdc_dir [file normalize [env_or PARTITION_SDC_DIR [env_or SDC_DIR constraints]]]
  set partition_design [env_or PARTITION_DESIGN rda_port]
  set partition_sdc::folder $partition_sdc_dir
  foreach mode $modes {
    set_mode $mode
    set file [need_file [file join $partition_sdc_dir $partition_design.$mode.sdc] "the partition's constraints"]
    set partition_sdc::applied 0
    set partition_sdc::left [dict create]
    foreach instance $instances {
      set partition_sdc::instance [get_full_name $instance]
      partition_sdc::read_under $file
    }
    if {$partition_sdc::applied == 0} {
      error "the partition's constraints $file give no exception to apply under its instances"
    }
    puts [format "partition constraints: %s, %d exceptions under %d instances in mode %s; left to the top: %s" \
      $file $partition_sdc::applied [llength $instances] $mode \
      [join [lmap {what count} $partition_sdc::left {string cat "$what $count"}] ", "]]
  }
}
set_mode [lindex $modes 0]

# SOURCES
# Every report names the files it read and the commit of the checkout that
# read them, with the number of tracked files changed since.
set repository [file dirname [file dirname [file normalize [info script]]]]
proc git_state {repository} {
  set commit [exec git -C $repository rev-parse HEAD]
  set changes [exec git -C $repository status --porcelain --untracked-files=no]
  if {$changes eq ""} {
    return "$commit, tree clean"
  }
  return "$commit, tree dirty ([llength [split $changes \n]] tracked files changed)"
}
proc written {path} {
  return "$path ([clock format [file mtime $path] -format {%Y-%m-%d %H:%M} -gmt 1])"
}
if {$flat} {
  set inputs [list "top netlist [written $::env(TOP_NETLIST)]" "top SPEF [written $::env(TOP_SPEF)]" \
    "partition netlist [written $::env(PARTITION_NETLIST)]" "partition SPEF [written $::env(PARTITION_SPEF)]" \
    "partition constraints [env_or PARTITION_SDC_DIR [env_or SDC_DIR constraints]]"]
} elseif {[env_or LEVEL_SPEF ""] ne ""} {
  set inputs [list "database [written $::env(LEVEL_DB)]" "SPEF [written $::env(LEVEL_SPEF)]"]
} else {
  set inputs [list "database [written $::env(LEVEL_DB)]" "no SPEF"]
}
set sources "read [join $inputs {, }]; commit [git_state $repository]"
