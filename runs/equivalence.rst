Equivalence of the final netlists
=================================

Each level's routed netlist is proved equal to its RTL in functional mode,
with ``scan_en`` and ``scan_mode`` held at 0. The scan outputs are removed
from the reference and from a copy of the netlist, because in functional mode
they show the last flop of each stitched chain. Every clock of the level is
listed and the checks for clock glitches and crossings are off, so crossings
stay with the sign-off's crossing check. Registers are matched freely, guided
by the synthesis stages. Only a proof counts as a pass. A difference, a search
that ends without an answer and a run out of its budget all fail the rule.

Rules
-----

.. list-table::
   :header-rows: 1

   * - rule
     - netlist (variable)
     - compared at their pins
     - budget
   * - ``equiv-final-rda_port``
     - ``build/rda_port/final/final.v`` (``PORT_FINAL_NETLIST``)
     - none
     - 1,800 s
   * - ``equiv-final-kaslo_rda``
     - ``build/kaslo_rda/final/final.v`` (``TOP_FINAL_NETLIST``)
     - eight ``rda_port`` black boxes, sixteen ``fakeram7_256x256``
     - 3,600 s

Each rule has its own folder, ``equiv_final`` under the level's build folder.
The netlists keep their fillers and tap cells, which hold no logic and are
dropped by the check. ``PORT_FINAL_STAGE`` and ``TOP_FINAL_STAGE`` name the
stage that writes the netlist, and are emptied when the rule is pointed at a
netlist from another stage. The runs below used 4 threads
(``NUM_CORES=4``).

Results
-------

The top has no final netlist yet, so its rule was run on netlists written
from its routed, clock-tree and placement databases by a separate layout session
(``read_db``, then ``write_verilog``), with the RTL at commit ``7ec8e5d``.

.. list-table::
   :header-rows: 1

   * - level
     - netlist
     - database
     - result
     - time
   * - partition
     - ``final/final.v``
     - ``final/final.odb``, from the routed database
     - equivalent, 16,813 filler and tap instances dropped
     - 5 s
   * - partition
     - ``place/functional.v`` (the placed rule, run again after the script
       change)
     - ``place/placed.odb``
     - equivalent
     - 7 s
   * - top
     - written from ``route/routed.odb``
     - detailed route stage, fillers in place
     - equivalent, 24 boxes, 236,936 filler and tap instances dropped
     - 13 s
   * - top
     - written from ``cts/cts.odb``
     - clock-tree stage
     - equivalent, 24 boxes, 13,995 tap instances dropped
     - 17 s
   * - top
     - written from ``place/placed.odb``
     - placement stage
     - equivalent, 24 boxes
     - 12 s

Failing inputs
--------------

Each rule was run on a copy of a netlist with one gate's function changed.
A clock-tree database of the top that was built before the strip register
stages went into the RTL was also caught.

.. list-table::
   :header-rows: 1

   * - level
     - netlist
     - result
     - time
   * - partition
     - ``final/final.v`` with ``_15396_`` changed from ``NAND2x1`` to
       ``NOR2x1``
     - no answer (exit 2), rule fails
     - 6 min 13 s
   * - top
     - placed netlist with ``_072775_`` changed from ``NAND2x1`` to
       ``NOR2x1``
     - not equivalent (exit 1), rule fails
     - 1 min 50 s
   * - top
     - clock-tree netlist from before the strip register stages
     - not equivalent (exit 1), rule fails
     - 2 min 9 s

The changed top gate shows at an SRAM's write data::

  Found difference for PO: g_bank[0].u_bank.g_sram[0].u_sram.u_macro.wd_in[129] (index 0)
  Verdict: NOT-EQUIVALENT (exit 1)

The changed partition gate ends without a relation between the registers,
since the output register it feeds no longer matches::

  diagnosis: suspect: part_chirp[0]$_DFF_P_ (SDFHx1_ASAP7_75t_R) net _00001_, may have to be the complement of the golden's part_chirp[0]
  Verdict: INCONCLUSIVE (exit 2): no-proof no relation between the registers was found

The stale top netlist differs at a write enable, and register bits of the new
strip stages (such as ``strip_bank_busy``) find no partner::

  Found difference for PO: g_bank[0].u_bank.g_sram[0].u_sram.u_macro.we_in (index 0)
  diagnosis: registers without partner (none found): golden _7773_[0], ... and 252 more

Partitions as black boxes
-------------------------

The reference writes the partition as a box module, which the check can read
for the two designs but not for the synthesis stages, where ``rda_port`` is a
cell defined nowhere. Without the stages, the top's check ended with no answer
after 10 minutes. Giving the check both the box module and the
partition's Liberty view was refused, since the module shadows the library
cell. We therefore give the top's check the partition's slow view, the one that
top synthesis reads, and leave out the box file. The stages are then read and
the top proves in seconds.

A netlist written before the chains are stitched (the top's floorplan) is
refused, because the scan inputs of its flops have no source. This does not
apply to the placed and later netlists.

Open items
----------

* The top's rule has not run on its final netlist, which its finishing stage
  will write. It runs as soon as ``final-kaslo_rda`` exists.
* The rules are not part of ``make ci``.
* The top's ``NUM_BANKS=4`` is given to the reference separately from the
  synthesis settings and must follow them.
