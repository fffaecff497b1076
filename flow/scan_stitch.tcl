# SCAN CHAINS
# One chain for each clock of SCAN_CHAINS, fed from scan_in[n] and ending on
# scan_out[n], stitched by location once the cells are placed. Rows of
# SCAN_BAND um are walked west to east and back, so each link is short.
# The two stages of a synchronizer stay next to each other in the chain, so
# its first stage feeds nothing but its second.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set band [expr {round($::env(SCAN_BAND) * $dbu)}]

# The clock port behind a pin, through buffers, inverters and clock gates.
proc clock_source {iterm} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver $other
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set cell [$driver getInst]
    set iterm [$cell findITerm CLK]
    if {$iterm eq "NULL"} {
      set iterm [$cell findITerm A]
    }
    if {$iterm eq "NULL"} {
      return ""
    }
  }
  return ""
}

# Removes a cell whose outputs drive nothing, and then the cells before it
# that this leaves without loads.
proc remove_unloaded {inst} {
  set inputs {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$iterm isOutputSignal]} {
      if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]]} {
        return
      }
    } else {
      lappend inputs $net
    }
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$iterm isOutputSignal]} {
      $iterm disconnect
      odb::dbNet_destroy $net
    }
  }
  odb::dbInst_destroy $inst
  foreach net [lsort -unique $inputs] {
    set drivers [lmap iterm [$net getITerms] { expr {[$iterm isOutputSignal] ? [$iterm getInst] : [continue]} }]
    if {[llength [$net getITerms]] == [llength $drivers] && ![llength [$net getBTerms]]} {
      foreach driver $drivers {
        remove_unloaded $driver
      }
    }
  }
}

proc port_net {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "scan_stitch: the design has no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "${name}__net"]
    $bterm connect $net
  }
  return $net
}

# FLOPS BY CLOCK
set flops [dict create]
set by_name [dict create]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set clock [clock_source [$inst findITerm CLK]]
  if {[lsearch -exact $::env(SCAN_CHAINS) $clock] < 0} {
    error "scan_stitch: [$inst getName] is clocked from '$clock', which has no chain"
  }
  lassign [$inst getLocation] x y
  dict lappend flops $clock [list [expr {$y / $band}] $x $inst]
  # The database keeps bus bits escaped (stage\[0\]), which the names of
  # synchronizer stages below do not expect.
  dict set by_name [string map {"\\\[" "\[" "\\\]" "\]"} [regsub {\$.*$} [$inst getName] ""]] $inst
}

# SYNCHRONIZER STAGES
# Registers named as in rda_sync (stage, q) and rda_reset_sync (stage1,
# stage2), inside instances whose names end in _sync.
set second_of [dict create]
set is_second [dict create]
dict for {name inst} $by_name {
  if {[regexp {^(.*_sync)\.stage(\[\d+\])?$} $name -> path bit]} {
    set partner "$path.q$bit"
  } elseif {[regexp {^(.*_sync)\.stage1$} $name -> path]} {
    set partner "$path.stage2"
  } else {
    continue
  }
  if {![dict exists $by_name $partner]} {
    error "scan_stitch: $name has no second stage $partner"
  }
  dict set second_of $inst [dict get $by_name $partner]
  dict set is_second [dict get $by_name $partner] 1
}

# STITCHING
set chain 0
foreach clock $::env(SCAN_CHAINS) {
  if {![dict exists $flops $clock]} {
    error "scan_stitch: no flop is clocked from $clock"
  }
  set order {}
  set rows [lsort -integer -index 0 [dict get $flops $clock]]
  foreach row [lsort -integer -unique [lmap entry $rows {lindex $entry 0}]] {
    set members [lsearch -all -inline -index 0 -integer $rows $row]
    set members [lsort -integer -index 1 [expr {$row % 2 ? "-decreasing" : "-increasing"}] $members]
    foreach entry $members {
      set inst [lindex $entry 2]
      if {[dict exists $is_second $inst]} {
        continue
      }
      lappend order $inst
      if {[dict exists $second_of $inst]} {
        lappend order [dict get $second_of $inst]
      }
    }
  }

  set previous [port_net $block "scan_in\[$chain\]"]
  foreach inst $order {
    [$inst findITerm SI] connect $previous
    set output [$inst findITerm QN]
    if {[$output getNet] eq "NULL"} {
      $output connect [odb::dbNet_create $block "[$inst getName]__scan"]
    }
    set previous [$output getNet]
  }

  # The RTL drives the scan output low. The last flop's net takes the port's
  # place, under the port's name, and the tie and its buffers go.
  set port_net [port_net $block "scan_out\[$chain\]"]
  foreach iterm [$port_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
      $iterm disconnect
      remove_unloaded $driver
    }
  }
  foreach iterm [$previous getITerms] {
    $iterm connect $port_net
  }
  odb::dbNet_destroy $previous
  puts "Scan chain $chain on $clock: [llength $order] flops"
  incr chain
}
