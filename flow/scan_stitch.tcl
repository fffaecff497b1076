# SCAN CHAINS
# Each chain of SCAN_CHAINS takes its partition chains and then its share of
# one clock's flops, stitched by location in bands of SCAN_BAND um once the
# cells are placed. The two stages of a synchronizer stay next to each other.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set band [expr {round($::env(SCAN_BAND) * $dbu)}]
if {$::env(SCAN_WALK) ni {rows columns}} {
  error "scan_stitch: SCAN_WALK is '$::env(SCAN_WALK)', not rows or columns"
}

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

proc port_net {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "scan_stitch: the design has no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "[regsub -all {[][]} $name _]_net"]
    $bterm connect $net
  }
  return $net
}

proc has_load {net} {
  if {[llength [$net getBTerms]]} {
    return 1
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      return 1
    }
  }
  return 0
}

# Removes a tie, buffer or inverter whose outputs drive nothing, then the
# ones before it that this leaves without loads, and the nets left empty.
proc remove_unloaded {inst} {
  if {![regexp {^(TIE|BUF|INV)} [[$inst getMaster] getName]] || [$inst isDoNotTouch]} {
    return
  }
  set inputs {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$iterm isOutputSignal]} {
      if {[has_load $net]} {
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
    if {[has_load $net]} {
      continue
    }
    set drivers [lmap iterm [$net getITerms] { $iterm getInst }]
    if {![llength $drivers] && ![llength [$net getBTerms]]} {
      odb::dbNet_destroy $net
    }
    foreach driver $drivers {
      remove_unloaded $driver
    }
  }
}

# Frees a pin from the tie or the link that the RTL gave it.
proc release {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return
  }
  $iterm disconnect
  if {[has_load $net]} {
    return
  }
  set drivers [lmap other [$net getITerms] { $other getInst }]
  if {![llength $drivers] && ![llength [$net getBTerms]]} {
    odb::dbNet_destroy $net
  }
  foreach driver $drivers {
    remove_unloaded $driver
  }
}

# CHAINS
# Each element is a clock name or a partition chain {inst input output}.
set chains {}
set clocks {}
set partition_weight 0
foreach chain $::env(SCAN_CHAINS) {
  set elements {}
  set chain_clocks {}
  foreach item [split $chain ,] {
    if {[regexp {^(.+)/(\d+)$} $item -> name index]} {
      set inst [$block findInst $name]
      if {$inst eq "NULL"} {
        error "scan_stitch: the design has no partition $name"
      }
      foreach pin [list "scan_in\[$index\]" "scan_out\[$index\]"] {
        if {[$inst findITerm $pin] eq "NULL"} {
          error "scan_stitch: $name has no pin $pin"
        }
      }
      lappend elements [list $inst "scan_in\[$index\]" "scan_out\[$index\]"]
    } else {
      lappend chain_clocks $item
      lappend elements $item
      if {$item ni $clocks} {
        lappend clocks $item
      }
    }
  }
  if {[llength $chain_clocks] > 1} {
    error "scan_stitch: chain '$chain' takes flops of more than one clock"
  }
  if {[llength $chain_clocks] && [llength $elements] > 1} {
    set partition_weight 1
  }
  lappend chains $elements
}

# Every scan chain of every partition is listed.
set listed [lmap elements $chains {
  lmap element $elements { expr {[llength $element] == 3 ? "[[lindex $element 0] getName] [lindex $element 1]" : [continue]} }
}]
set listed [join $listed]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {[string match {scan_in\[*\]} $pin] && "[$inst getName] $pin" ni $listed} {
      error "scan_stitch: [$inst getName]/[regsub {.*\[(\d+)\]} $pin {\1}] is in no chain"
    }
  }
}

# A partition chain counts as PARTITION_CORE_FLOPS flops where it shares a
# chain with the top's flops, so that the chains of one clock come out
# about equally long.
if {$partition_weight && ![string is integer -strict [expr {[info exists ::env(PARTITION_CORE_FLOPS)] ? $::env(PARTITION_CORE_FLOPS) : ""}]]} {
  error "scan_stitch: PARTITION_CORE_FLOPS is not set to a flop count"
}

# FLOPS BY CLOCK
set flops [dict create]
foreach clock $clocks {
  dict set flops $clock {}
}
set by_name [dict create]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set clock [clock_source [$inst findITerm CLK]]
  if {![dict exists $flops $clock]} {
    error "scan_stitch: [$inst getName] is clocked from '$clock', which has no chain"
  }
  lassign [$inst getLocation] x y
  if {$::env(SCAN_WALK) eq "rows"} {
    dict lappend flops $clock [list [expr {$y / $band}] $x $inst]
  } else {
    dict lappend flops $clock [list [expr {$x / $band}] $y $inst]
  }
  # The database keeps bus bits escaped (stage\[0\]), which the names of
  # synchronizer stages below do not expect.
  dict set by_name [string map {"\\\[" "\[" "\\\]" "\]"} [regsub {\$.*$} [$inst getName] ""]] $inst
}
foreach clock $clocks {
  if {![llength [dict get $flops $clock]]} {
    error "scan_stitch: no flop is clocked from $clock"
  }
}

# SYNCHRONIZER STAGES
# Register pairs named as in rda_sync (stage, q) and rda_reset_sync
# (stage1, stage2) under one instance.
set second_of [dict create]
set is_second [dict create]
dict for {name inst} $by_name {
  if {[regexp {^(.*)\.stage(\[\d+\])?$} $name -> path bit]} {
    set partner "$path.q$bit"
  } elseif {[regexp {^(.*)\.stage1$} $name -> path]} {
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

# WALK
# A list of groups, each a flop or a synchronizer's two stages, band by
# band and back and forth along the bands.
proc walk {entries second_of is_second} {
  set order {}
  set entries [lsort -integer -index 0 $entries]
  foreach line [lsort -integer -unique [lmap entry $entries {lindex $entry 0}]] {
    set members [lsearch -all -inline -index 0 -integer $entries $line]
    set members [lsort -integer -index 1 [expr {$line % 2 ? "-decreasing" : "-increasing"}] $members]
    foreach entry $members {
      set inst [lindex $entry 2]
      if {[dict exists $is_second $inst]} {
        continue
      }
      set group [list $inst]
      if {[dict exists $second_of $inst]} {
        lappend group [dict get $second_of $inst]
      }
      lappend order $group
    }
  }
  return $order
}

# A part of a walk turned so that it ends at the group nearest the chain's
# scan output: the last flop drives the port in functional mode too, while
# the one jump that the turn adds is timed only in shift mode.
proc end_near {block groups port} {
  if {![llength $groups]} {
    return $groups
  }
  lassign [[$block findBTerm $port] getFirstPinLocation] found x y
  set nearest 0
  set best Inf
  set index 0
  foreach group $groups {
    lassign [[lindex $group end] getLocation] gx gy
    set distance [expr {abs($gx - $x) + abs($gy - $y)}]
    if {$distance < $best} {
      set best $distance
      set nearest $index
    }
    incr index
  }
  return [concat [lrange $groups [expr {$nearest + 1}] end] [lrange $groups 0 $nearest]]
}

proc port_position {block name walk} {
  lassign [[$block findBTerm $name] getFirstPinLocation] found x y
  if {!$found} {
    error "scan_stitch: the port $name is not placed"
  }
  return [expr {$walk eq "rows" ? $y : $x}]
}

# SHARES
# The chains of a clock take consecutive parts of its walk, in the order of
# their scan outputs along it. Each takes an equal share of the clock's flops
# and partition chains, less its own partition chains, and the remainder goes
# to the chain with the fewest partition chains.
set parts [dict create]
foreach clock $clocks {
  set members {}
  set weights [dict create]
  set index 0
  foreach elements $chains {
    if {$clock in $elements} {
      set position [port_position $block "scan_out\[$index\]" $::env(SCAN_WALK)]
      lappend members [list $index $position]
      dict set weights $index [expr {$partition_weight ? ([llength $elements] - 1) * $::env(PARTITION_CORE_FLOPS) : 0}]
    }
    incr index
  }
  set members [lmap member [lsort -integer -index 1 $members] {lindex $member 0}]
  set groups [walk [dict get $flops $clock] $second_of $is_second]
  set count [llength [join $groups]]
  set total [expr {$count + [tcl::mathop::+ 0 {*}[dict values $weights]]}]
  set quota [dict create]
  set lightest [lindex $members 0]
  foreach index $members {
    dict set quota $index [expr {max(0, $total / [llength $members] - [dict get $weights $index])}]
    if {[dict get $weights $index] < [dict get $weights $lightest]} {
      set lightest $index
    }
  }
  dict incr quota $lightest [expr {$count - [tcl::mathop::+ 0 {*}[dict values $quota]]}]
  set bounds {}
  set sum 0
  foreach index $members {
    incr sum [dict get $quota $index]
    lappend bounds $sum
  }
  set taken 0
  set slot 0
  foreach group $groups {
    while {$slot < [llength $members] - 1 && $taken >= [lindex $bounds $slot]} {
      incr slot
    }
    dict lappend parts [lindex $members $slot] $group
    incr taken [llength $group]
  }
}

# STITCHING
set index 0
foreach elements $chains {
  set previous [port_net $block "scan_in\[$index\]"]
  set flops 0
  set clock ""
  set segments {}
  foreach element $elements {
    if {[llength $element] == 3} {
      lassign $element inst input output
      lappend segments "[$inst getName]/[regsub {.*\[(\d+)\]} $input {\1}]"
      set iterm [$inst findITerm $input]
      release $iterm
      $iterm connect $previous
      set out [$inst findITerm $output]
      release $out
      set previous [odb::dbNet_create $block "[$inst getName]__[regsub -all {[][]} $output _]_scan"]
      $out connect $previous
      continue
    }
    set clock $element
    set groups [expr {[dict exists $parts $index] ? [dict get $parts $index] : {}}]
    if {$::env(SCAN_TURN)} {
      set groups [end_near $block $groups "scan_out\[$index\]"]
    }
    foreach inst [join $groups] {
      set iterm [$inst findITerm SI]
      release $iterm
      $iterm connect $previous
      set output [$inst findITerm QN]
      if {[$output getNet] eq "NULL"} {
        $output connect [odb::dbNet_create $block "[$inst getName]__scan"]
      }
      set previous [$output getNet]
      incr flops
    }
  }

  # The RTL ties the scan output low or links it to a partition. The last
  # element's net takes the port's place, under the port's name, and what
  # drove the port before goes.
  set port_net [port_net $block "scan_out\[$index\]"]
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

  if {$clock eq ""} {
    puts "Scan chain $index: $segments"
  } elseif {[llength $segments]} {
    puts "Scan chain $index on $clock: $flops flops after $segments"
  } else {
    puts "Scan chain $index on $clock: $flops flops"
  }
  incr index
}

# LEFTOVER REPEATERS
# Placement may have buffered the RTL's links between partition chains. Once
# the chains are stitched anew, those buffers and inverters have no driver or
# no load, and each goes with the nets that it leaves empty.
proc driven {net} {
  if {$net eq "NULL"} {
    return 0
  }
  if {[llength [$net getBTerms]]} {
    return 1
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return 1
    }
  }
  return 0
}
set removed 0
set changed 1
while {$changed} {
  set changed 0
  foreach inst [$block getInsts] {
    if {![regexp {^(BUF|INV)} [[$inst getMaster] getName]] || [$inst isDoNotTouch]} continue
    set input [$inst findITerm A]
    set output [$inst findITerm Y]
    if {$input eq "NULL" || $output eq "NULL"} continue
    set in_net [$input getNet]
    set out_net [$output getNet]
    if {[driven $in_net] && $out_net ne "NULL" && [has_load $out_net]} continue
    odb::dbInst_destroy $inst
    foreach net [list $in_net $out_net] {
      if {$net ne "NULL" && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
        odb::dbNet_destroy $net
      }
    }
    incr removed
    set changed 1
  }
}
puts "Scan stitch: $removed buffers and inverters left without a driver or a load removed"
