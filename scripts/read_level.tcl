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

set ideal {}
foreach clock [all_clocks] {
  set port [get_full_name [lindex [get_property $clock sources] 0]]
  if {[tree_cells $port] > 0} {
    set_propagated_clock $clock
  } else {
    lappend ideal [get_full_name $clock]
  }
}
