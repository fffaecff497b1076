CI steps
========

``.ci/run`` installs make and Python from Debian's packages, clears ``HOME``
and runs ``make ci``, which runs each step on its own, times it, and closes
with a count of passed and failed steps. A stage of the flow runs again only
when the hash of its command and inputs changes, so a second run on an
unchanged tree skips synthesis, floorplan, placement and the equivalence
check.

From a fresh clone on 8 threads, at the commit that added the partition's
sign-off record to the README:

.. list-table::
   :header-rows: 1

   * - step
     - what it runs
     - result
     - time
   * - ``model-test``
     - the reference model's self-tests and the check of the generated cases
     - passed
     - 6 s
   * - ``unit``
     - the seventeen unit testbench runs in the four-state simulator
     - passed
     - 1 s
   * - ``place-rda_port``
     - partition synthesis, floorplan with scan flops, placement with stitched
       chains; fails on an endpoint that no mode times, a constraint that
       matches nothing, an illegal macro or an unconnected supply
     - passed
     - 15 s
   * - ``equiv-rda_port``
     - placed netlist against the RTL in functional mode
     - passed (equivalent)
     - 4 s
   * - ``check-floorplan-rda_port``
     - floorplan and scan targets on the placed partition
     - passed
     - 1 s
   * - ``early-rda_port``
     - sign-off's early run on the placed DEF
     - passed (PARTIAL)
     - 42 s
   * - ``synth-kaslo_rda``
     - the partition's timing views, then top synthesis
     - passed
     - 13 s
   * - ``early-kaslo_rda``
     - sign-off's early run on the top's synthesized netlist
     - passed (PARTIAL)
     - 107 s
   * - ``check-floorplan-kaslo_rda``
     - the top's floorplan against its targets
     - passed
     - 7 s
   * - ``function-rda_port``
     - lock, design, bench and mutants of the partition
     - passed
     - 88 s
   * - ``function-kaslo_rda``
     - lock, design, bench (nine runs) and mutants of the top
     - passed
     - 446 s

The whole run took about 13 minutes, inside the 20-minute aim. The unit
testbench step was seen to fail once, on a register block with the old
``FRAME_CFG`` reset value.

Coverage in CI
--------------

CI's sign-off steps run the coverage check at both levels since commit
``f3e2ce2``, and ``make unit`` runs the 48 random-start runs with the unit
testbenches. A run of ``.ci/run`` from a fresh clone of ``eea27b7`` with an
empty ``HOME`` passed every step:

.. list-table::
   :header-rows: 1

   * - step
     - time
   * - ``model-test``
     - 8 s
   * - ``unit`` (65 runs)
     - 5 s
   * - ``place-rda_port``
     - 18 s
   * - ``equiv-rda_port``
     - 8 s
   * - ``check-floorplan-rda_port``
     - 2 s
   * - ``early-rda_port``
     - 50 s
   * - ``synth-kaslo_rda``
     - 14 s
   * - ``early-kaslo_rda``
     - 107 s
   * - ``check-floorplan-kaslo_rda``
     - 9 s
   * - ``function-rda_port`` (with coverage)
     - 95 s
   * - ``function-kaslo_rda`` (with coverage)
     - 682 s

The coverage check took 38 s at the partition and 257 s at the top, and
the steps about 17 minutes in all, inside the 20-minute aim.

Failures seen while the flow was brought up
-------------------------------------------

Both of the placement stage's own checks were seen to fail on real faults
before they passed:

* With an exception that named ``u_buffer_*.wr_gray[*]``, which the timer
  reads as no instance at all, the stage failed on the message
  ``instance 'u_buffer_*.wr_gray[*]' not found``. The pattern became
  ``u_buffer_*.wr_gray*``.
* With the raw resets bounded by ``set_max_delay`` alone, the first stages of
  all seven reset synchronizers were reported as timed in no mode, since the
  timer gives a port without an input delay no arrival. Each reset port now
  has a zero input delay on its own domain's clock, and the bound replaces
  that relation on every path.

The equivalence step was seen to fail once too: in a copy of the placed
netlist the inverter that drives ``cfg_rdata[19]`` was made a buffer, and
the equivalence script ended with exit 1 and the verdict ``NOT-EQUIVALENT``.
