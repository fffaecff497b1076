# Places the ports of a list, in its order from west to east, at even steps
# along one stretch of the north (top) or south (bottom) edge. A bus given as
# name[msb:lsb] stands for its bits, msb first.
proc place_edge_pins {specs edge x_begin x_end} {
  set names {}
  foreach spec $specs {
    if {[regexp {^(\w+)\[(\d+):(\d+)\]$} $spec -> bus msb lsb]} {
      set step [expr {$msb >= $lsb ? -1 : 1}]
      for {set bit $msb} {$bit != $lsb + $step} {incr bit $step} {
        lappend names "$bus\[$bit\]"
      }
    } else {
      lappend names $spec
    }
  }

  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set length $::env(PIN_LENGTH)
  set y [expr {$edge eq "top" ? [$die yMax] / double($dbu) - $length / 2 : $length / 2}]
  set pitch [expr {($x_end - $x_begin) / [llength $names]}]
  set x [expr {$x_begin + $pitch / 2}]
  foreach name $names {
    if {[$block findBTerm $name] eq "NULL"} {
      error "place_edge_pins: $name is no port of [$block getName]"
    }
    place_pin -pin_name $name -layer $::env(IO_PLACER_V) -location [list $x $y] \
      -pin_size [list 0.024 $length] -force_to_die_boundary
    set x [expr {$x + $pitch}]
  }
}
