source [file join [file dirname [info script]] .. read_design.tcl]
set_dont_use $::env(DONT_USE_CELLS)

# WIRE ESTIMATE
# The top's long wires run east-west on M6 and north-south on M5 and M7,
# so signal wires are estimated with those layers' values, not with the
# platform's average over M2 to M7.
set_wire_rc -signal -layers $::env(ESTIMATE_LAYERS)

# GLOBAL PLACEMENT
# Timing-driven, at the slow corner in both modes. The partitions and SRAMs
# are fixed; the end units stay in their regions.
global_placement -timing_driven -density $::env(PLACE_DENSITY) -random_seed $::env(OR_SEED)

# SCAN CHAINS
source [file join [file dirname [info script]] .. scan_stitch.tcl]

# PORT BUFFERS
# Every switching port meets a buffer of its own, held against repair. They
# come after the stitch, which rewires the scan ports' nets, and the
# incremental placement puts them beside their pins. The clocks get theirs
# from the trees. The lane ports (PASS_THROUGH_PORTS) each feed one
# partition pin straight above them, behind which the partition has its own
# port buffer; a buffer at the top could only stand in a partition gap, and
# the detours to the gaps overflowed the routes over the partitions' edges.
set db [ord::get_db]
set block [ord::get_db_block]
set pass_through [get_nets -of_objects [get_ports $::env(PASS_THROUGH_PORTS)]]
set_dont_touch $pass_through
buffer_ports -inputs -outputs -buffer_cell $::env(PORT_BUFFER_CELL)
unset_dont_touch $pass_through
set port_buffer [$db findMaster $::env(PORT_BUFFER_CELL)]
foreach bterm [$block getBTerms] {
  if {[$bterm getNet] eq "NULL"} continue
  foreach iterm [[$bterm getNet] getITerms] {
    if {[[$iterm getInst] getMaster] eq $port_buffer} {
      set_dont_touch [get_cells [[$iterm getInst] getName]]
    }
  }
}

global_placement -incremental -density $::env(PLACE_DENSITY) -random_seed $::env(OR_SEED)

# REGIONS
# The regions only guide global placement. Legalization would take them as
# fences: it pulls the members' repair buffers, wherever their wires need
# them, into the region, and pushes the units' unnamed gates out of it.
foreach group [$block getGroups] {
  foreach inst [$group getInsts] {
    $group removeInst $inst
  }
  odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
}

write_db $::env(RESULTS_DIR)/global.odb
