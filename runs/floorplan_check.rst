Floorplan check on a damaged layout
===================================

The floorplan check (``scripts/check_floorplan.py``) holds the placed
partition to its targets: utilization at the floorplan, the strip's outline
and channels, cells inside the core, pin layers and sides with lane a west
of lane b, the routing and supply layers against the locked limits, the SLVT
share, and the scan chains (one clock each, from ``scan_in[n]`` to
``scan_out[n]``, every scan flop stitched, no chain ending on a
synchronizer's first stage, the scan enable buffered).

To see it fail, we damaged a copy of the placed DEF in two places: one north
pin moved from M5 to M4, and the ``scan_out[1]`` port taken off its net. The
check failed on exactly these, and exited with 1:

::

  FAIL  pins/layer: 204 signal pins, 1 off M5 (cfg_ack)
  FAIL  scan/chain1: 674 flops on rxb_clk from scan_in[1] to scan_out[1]; 0 links after u_buffer_b.g_row[26].entry[5]$_DFF_P_
  check_floorplan: 2 failed

The top's part was run on a trial floorplan, made from a placeholder top
netlist (the interface note's ports, the eight partitions and the sixteen
SRAMs, with hardly any logic) and an older partition abstract of another
size. It reported the top's cell area against the estimate, the gaps of the
wrong pitch and the lane pins that no longer stood under their partitions:

::

  FAIL  top/cell_area: the top's own cells take 316 um2 with scan flops, the partition's outline assumed 9000
  FAIL  top/partition_row: in lane order at gaps of [23.07] um (equal, at most 12)
  FAIL  top/pins: 490 signal pins: lane pins south under their partition's lane, the rest north; 56 misplaced (phy0_rxa_data[0], phy0_rxa_data[1], phy0_rxb_data[0] ...)

Once the outline was frozen, the outline item compares the floorplan's core
with the frozen figures in each level's settings. Run on the partition's
floorplan of this commit with a copy of its settings whose width was changed
(``tests/cases/floorplan_check/rda_port_wrong_outline.mk``), it failed on
that item alone and exited with 1:

::

  FAIL  outline: core 68.796 x 57.240 um (frozen at 70.200 x 57.240)
  check_floorplan: 1 failed

On the current partition all items pass.
