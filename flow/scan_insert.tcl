# SCAN FLOPS
# Each DFFHQN becomes the SDFH of the same drive and threshold, under the same
# name, with its scan enable on the enable port. Scan inputs stay open until
# the chains are stitched after global placement. The kit has no scan flop
# with an asynchronous reset, and the netlist has none to swap.
set db [ord::get_db]
set block [ord::get_db_block]

set enable [$block findNet $::env(SCAN_ENABLE)]
if {$enable eq "NULL"} {
  set enable [odb::dbNet_create $block $::env(SCAN_ENABLE)]
  [$block findBTerm $::env(SCAN_ENABLE)] connect $enable
}

set swapped 0
foreach inst [$block getInsts] {
  set plain [$inst getMaster]
  if {![regexp {^DFFHQNx(\d)_(ASAP7_75t_\w+)$} [$plain getName] -> size kit]} {
    continue
  }
  set name [$inst getName]
  set scan [odb::dbInst_create $block [$db findMaster SDFHx${size}_$kit] "${name}__scan"]
  foreach pin {CLK D QN} {
    [$scan findITerm $pin] connect [[$inst findITerm $pin] getNet]
  }
  [$scan findITerm SE] connect $enable
  odb::dbInst_destroy $inst
  $scan rename $name
  incr swapped
}
puts "Scan flops: $swapped swapped"
