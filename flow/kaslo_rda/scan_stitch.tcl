# SCAN CHAINS
# Chains 2N and 2N+1 are partition N's lane chains, from port to port.
# Chains 16 and 17 run through the core chains of partitions 0 to 3 and 4
# to 7 and then through the top's core flops at the west and east ends of
# the strip; chain 18 takes the core flops between them, and chain 19 the
# hclk flops. The top's flops are stitched by location in columns of
# SCAN_BAND um, walked south to north and back, and the core flops are
# shared so that chains 16 to 18 come out about equally long. The two
# stages of a synchronizer stay next to each other in a chain.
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

# Frees a pin from the tie or the dangling net that the RTL gave it.
proc release {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return
  }
  $iterm disconnect
  foreach other [$net getITerms] {
    set cell [$other getInst]
    if {[string match TIE* [[$cell getMaster] getName]] && [llength [$net getITerms]] == 1} {
      odb::dbInst_destroy $cell
    }
  }
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
  }
}

proc release_port {block name} {
  set bterm [$block findBTerm $name]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    return
  }
  $bterm disconnect
  foreach iterm [$net getITerms] {
    set cell [$iterm getInst]
    if {[string match TIE* [[$cell getMaster] getName]] && [llength [$net getITerms]] == 1} {
      odb::dbInst_destroy $cell
    }
  }
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
  }
}

# The net that a chain's last element drives, made if it has none.
proc output_net {block iterm} {
  if {[$iterm getNet] eq "NULL"} {
    $iterm connect [odb::dbNet_create $block "[[$iterm getInst] getName]__[[$iterm getMTerm] getName]__scan"]
  }
  return [$iterm getNet]
}

# PARTITIONS
set partitions [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "rda_port" && [regexp {(\d+)$} [$inst getName] -> index]} {
    dict set partitions $index $inst
  }
}
if {[dict size $partitions] != 8} {
  error "scan_stitch: [dict size $partitions] partitions, not 8"
}

# TOP FLOPS BY CLOCK
set flops [dict create core_clk {} hclk {}]
set by_name [dict create]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set clock [clock_source [$inst findITerm CLK]]
  if {![dict exists $flops $clock]} {
    error "scan_stitch: [$inst getName] is clocked from '$clock', which has no chain at the top"
  }
  lassign [$inst getLocation] x y
  dict lappend flops $clock [list [expr {$x / $band}] $y $inst]
  # The database keeps bus bits escaped (stage\[0\]), which the names of
  # synchronizer stages below do not expect.
  dict set by_name [string map {"\\\[" "\[" "\\\]" "\]"} [regsub {\$.*$} [$inst getName] ""]] $inst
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

# Flops in columns west to east, each walked south to north and back; a
# synchronizer's second stage follows its first.
proc walk {entries second_of is_second} {
  set order {}
  set entries [lsort -integer -index 0 $entries]
  foreach column [lsort -integer -unique [lmap entry $entries {lindex $entry 0}]] {
    set members [lsearch -all -inline -index 0 -integer $entries $column]
    set members [lsort -integer -index 1 [expr {$column % 2 ? "-decreasing" : "-increasing"}] $members]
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

# A walk turned so that it ends at the group nearest a scan output port:
# the last flop drives the port in functional mode too, while the one jump
# that the turn adds is timed only in shift mode.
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

# Links a list of elements, each a flop or a partition chain {inst in out},
# from a scan input port to a scan output port.
proc stitch {block chain elements} {
  release_port $block "scan_out\[$chain\]"
  set previous [port_net $block "scan_in\[$chain\]"]
  set flops 0
  foreach element $elements {
    if {[llength $element] == 3} {
      lassign $element inst input output
      set iterm [$inst findITerm $input]
      release $iterm
      $iterm connect $previous
      set out [$inst findITerm $output]
      release $out
      set previous [output_net $block $out]
    } else {
      set iterm [$element findITerm SI]
      release $iterm
      $iterm connect $previous
      set previous [output_net $block [$element findITerm QN]]
      incr flops
    }
  }
  [$block findBTerm "scan_out\[$chain\]"] connect $previous
  return $flops
}

# LANE CHAINS
dict for {index inst} $partitions {
  foreach lane {0 1} {
    stitch $block [expr {2 * $index + $lane}] [list [list $inst "scan_in\[$lane\]" "scan_out\[$lane\]"]]
  }
}

# CORE CHAINS
# A partition's core chain counts as PARTITION_CORE_FLOPS flops when the
# top's flops are shared.
set core [walk [dict get $flops core_clk] $second_of $is_second]
set count [llength [join $core]]
set partition_flops [expr {4 * $::env(PARTITION_CORE_FLOPS)}]
set share [expr {max(0, ($count - $partition_flops) / 3)}]
set west {}
set east {}
set middle {}
set taken 0
foreach group $core {
  if {$taken < $share} {
    lappend west $group
  } elseif {$taken >= $count - $share} {
    lappend east $group
  } else {
    lappend middle $group
  }
  incr taken [llength $group]
}
set west [join [end_near $block $west "scan_out\[16\]"]]
set east [join [end_near $block $east "scan_out\[17\]"]]
set middle [join [end_near $block $middle "scan_out\[18\]"]]
set ports_west [lmap index {0 1 2 3} { list [dict get $partitions $index] "scan_in\[2\]" "scan_out\[2\]" }]
set ports_east [lmap index {4 5 6 7} { list [dict get $partitions $index] "scan_in\[2\]" "scan_out\[2\]" }]
puts "Scan chain 16: partitions 0 to 3, [stitch $block 16 [concat $ports_west $west]] top flops"
puts "Scan chain 17: partitions 4 to 7, [stitch $block 17 [concat $ports_east $east]] top flops"
puts "Scan chain 18: [stitch $block 18 $middle] top flops"

# BUS CHAIN
set bus [join [end_near $block [walk [dict get $flops hclk] $second_of $is_second] "scan_out\[19\]"]]
puts "Scan chain 19: [stitch $block 19 $bus] hclk flops"

# LEFTOVER REPEATERS
# Placement buffered the RTL's links between the partitions' core chains.
# Once the chains are stitched anew, those buffers and inverters have no
# driver or no load, and each is removed with the nets that it leaves empty.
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
proc loaded {net} {
  if {$net eq "NULL"} {
    return 0
  }
  return [expr {[llength [$net getBTerms]] || [llength [$net getITerms]] > 1}]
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
    if {[driven $in_net] && [loaded $out_net]} continue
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
