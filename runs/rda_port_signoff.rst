Partition sign-off
==================

We ran the whole sign-off on the routed partition
(``signoff run signoff/rda_port.toml``, 6 cores), on the DEF and GDS of
``make final-rda_port``. The first run failed the electrical check on port
buffers, so the flow now buffers every switching port ahead of the clock trees
(partition clock tree record). The layout was rebuilt and the whole run
repeated. Its excerpt is in ``runs/rda_port_signoff_excerpt.txt``.

.. list-table::
   :header-rows: 1

   * - run
     - layout
     - verdict
     - failed checks
     - time
   * - 1
     - without port buffers
     - FAIL
     - gatesim, electrical, record
     - 500 s
   * - 2
     - port buffers held through repair
     - FAIL
     - gatesim, record
     - 465 s

Results
-------

Figures of the second run. Timing is from the sign-off's own extraction, one
corner at a time, with the 5% derates.

.. list-table::
   :header-rows: 1

   * - figure
     - result
     - limit
   * - worst setup slack, func, SS
     - +27.8 ps (``u_tracker.phase_prev[0]`` to ``integrator[14]``)
     - 0
   * - worst hold slack, FF
     - +5.0 ps (``scan_in[1]`` to ``u_rxb_reset_sync.stage1`` SI)
     - 0
   * - worst output hold slack, FF
     - +52.8 ps
     - 0
   * - mean core clock arrival, SS / TT / FF
     - 133 / 98 / 78 ps
     - 250 ps
   * - core clock skew
     - 7.1 ps
     - 80 ps
   * - port register spread from the mean, SS
     - 1.9 ps
     - 47 ps
   * - clock slew at a register, TT
     - 42 ps
     - 60 ps
   * - router violations, opens, shorts
     - 0, 0, 0
     - 0
   * - drc, lvs
     - pass (10,889 markers in 9 stock rules, not judged)
     -
   * - static drop, VDD / VSS
     - 0.21% / 0.18%
     - 1%
   * - power, TT, workload ``test=regs``
     - 3.69 mW
     -
   * - cells, buffers and ties aside
     - 14,523
     - 72,000

Every timing check passes at SS, TT and FF in both modes, as do the
crossings, the equivalence of the final netlist with the synthesized one
(3,053 registers) and with the RTL (141 of 9,279 compare points rest on
random cycles), the RTL bench, coverage (97.6% of lines) and the mutants (27
of 30, 16 of 20 on control).

Misses
------

Each miss has a row in ``signoff/pending``.

* ``gatesim``: all 14 gate-level runs fail, 7 on the synthesized netlist and 7
  on the final one. The bench drives ``core_rst_n`` low from time 0, but the
  reset reaches the registers through a two-flop synchronizer, so a random
  power-up state can show ``part_valid`` high at the first edges. The bench
  fails any partial outside a test at once (``partial while none is
  expected``), while its check of partials during a reset already passes the
  first three edges. The synthesized netlist fails from every start state
  (seeds 1 to 3 and all ones, at 1.9 ns), the final netlist from all ones only
  (at 0.0 ns, ``frame 15 chirp 63 range 255 I -1 Q -1``). The RTL runs of the
  same bench pass. The layout is not the cause: the check of unexpected
  partials must honour the first three edges of a reset, as the reset check
  does.
* ``record``: ``runs/signoff.csv`` has no row for the partition. It is written
  by a run with ``--record`` and committed, which is left for the run that
  signs the partition off.
* Run 1 only, ``electrical``: 66 ports (``cfg_addr``, ``cfg_wdata`` and more)
  met logic without a buffer. Run 2 passes with 78 input and 123 output
  buffers.

Not judged: antenna rules (the kit has none), and density rules, which the
configuration does not ask for.
