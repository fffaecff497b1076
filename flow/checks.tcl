# UNCONSTRAINED ENDPOINTS
# An endpoint counts as unconstrained only if no mode times it, since case
# analysis stops some paths in each mode.
set untimed {}
set first 1
foreach mode $::env(MODES) {
  set_mode $mode
  set file $::env(REPORTS_DIR)/check_setup_$mode.rpt
  check_setup -verbose -unconstrained_endpoints > $file
  set channel [open $file]
  set found {}
  foreach line [split [read $channel] "\n"] {
    if {[regexp {^\s+(\S+)$} $line -> name]} {
      lappend found $name
    }
  }
  close $channel
  if {$first} {
    set untimed $found
    set first 0
  } else {
    set untimed [lmap name $untimed { expr {$name in $found ? $name : [continue]} }]
  }
}
set_mode [lindex $::env(MODES) 0]

# An input port that drives nothing (the AHB transfer type's SEQ bit, which a
# register slave ignores) has no path to time, so it is not an endpoint.
set block [ord::get_db_block]
set untimed [lmap name $untimed {
  set bterm [$block findBTerm $name]
  if {$bterm ne "NULL" && [$bterm getIoType] eq "INPUT" && [$bterm getNet] ne "NULL"
      && [llength [[$bterm getNet] getITerms]] == 0} {
    continue
  }
  set name
}]
if {[llength $untimed]} {
  error "[llength $untimed] endpoints are timed in no mode: [lrange $untimed 0 9]"
}

# SUPPLIES
set block [ord::get_db_block]
set open {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      lappend open "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
if {[llength $open]} {
  error "[llength $open] supply pins are unconnected: [lrange $open 0 9]"
}
foreach net {VDD VSS} {
  check_power_grid -net $net
}

# MACROS
# Each macro is fixed, inside the core, on the manufacturing grid, and clear
# of every other macro.
set core [$block getCoreArea]
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set macros [lmap inst [$block getInsts] { expr {[[$inst getMaster] isBlock] ? $inst : [continue]} }]
foreach inst $macros {
  set name [$inst getName]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    error "macro $name is [$inst getPlacementStatus], not fixed"
  }
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    error "macro $name lies outside the core"
  }
  if {[$box xMin] % $grid || [$box yMin] % $grid} {
    error "macro $name is off the manufacturing grid"
  }
  foreach other $macros {
    set next [$other getBBox]
    if {$other ne $inst && [$next xMin] < [$box xMax] && [$box xMin] < [$next xMax]
        && [$next yMin] < [$box yMax] && [$box yMin] < [$next yMax]} {
      error "macro $name overlaps [$other getName]"
    }
  }
}
puts "Checks: every endpoint timed in some mode, supplies connected, [llength $macros] macros legal"
