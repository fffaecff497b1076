# LONG NETS
# Signal nets whose pins lie more than LONG_NET_LENGTH um apart along the
# strip are the buses between the partitions, banks and end regions. For
# placement and its repair they are given the bus layers, so that their
# wires and the repeaters on them are estimated on those layers' values.
set block [ord::get_db_block]
set limit [expr {$::env(LONG_NET_LENGTH) * [$block getDbUnitsPerMicron]}]
set long_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL" || [$net isSpecial]} continue
  set xs {}
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    if {$found} {
      lappend xs $x
    }
  }
  if {[llength $xs] > 1 && [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] > $limit} {
    lappend long_nets [$net getName]
  }
}
puts "Long nets: [llength $long_nets] over $::env(LONG_NET_LENGTH) um, estimated on $::env(BUS_LAYERS)"
source $::env(BUS_LAYERS_TCL)
