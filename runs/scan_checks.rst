Scan shift and reset checks
===========================

Both levels are checked at gate level by two short simulations of our own,
since the sign-off does not trace scan chains. ``scripts/scan_chains.py``
reads a level's netlist, follows every chain from its ``scan_in`` bit
through the SI pins, buffers, inverters and partition chains to its
``scan_out`` bit, and stops on a broken, forked, merged or missing chain, a
flop on no chain, or a chain on more than one clock. From the netlist it
writes the chain lengths, the inversion parity and the clock of each chain
for the shift testbench (``tb/scan_shift_tb.sv``). That testbench drives
``scan_mode`` and ``scan_en`` high with the raw resets asserted, runs every
clock at 100 MHz from its own port, each at its own phase so that a chain
crossing clocks would gain or lose a stage, and shifts a pseudo-random
pattern of the longest chain's length plus 32 bits through all chains at
once. Each ``scan_out`` is compared with its input delayed by the chain's
length and inverted when the parity is odd.

The reset testbench (``tb/reset_x_tb.sv``) starts the netlist from X in the
four-state simulator, runs every clock at its functional period, holds
every reset for its minimum length from the interface note's Resets
section and releases it, with all inputs at rest. From the third edge of
each clock it checks that every control output is 0 or 1, that valids,
strobes and ``cfg_ack`` stay low with no traffic, and that
``ahb_hreadyout`` is high while ``hresetn`` is low, as AHB-Lite asks of a
slave in reset. The top's run goes on for
1,500 core cycles after the core reset, past the clearing pass of the map,
so the control outputs are also seen not to depend on the SRAM contents,
which are X until then.

Both testbenches use the kit's cell models, copied for the L and SL
thresholds, the clock gate and SRAM models of the testbench folder, and
the partition's netlist under the top. Every sequential cell model gets a
1 ps clock-to-output delay, because clock trees reach flops in different
delta cycles and a zero-delay chain could otherwise race through two stages
on one edge. The runs also pass without it in our simulator. The targets
are ``scan-shift-rda_port``, ``scan-shift-kaslo_rda``, ``reset-x-rda_port``
and ``reset-x-kaslo_rda`` in the tools' make include for these checks.

Netlists
--------

.. list-table::
   :header-rows: 1

   * - level
     - netlist
     - source
   * - partition
     - ``build/rda_port/final/final.v`` (sha256 ``1845ef52e388``)
     - the routed partition of ``make final-rda_port``
   * - top
     - ``build/kaslo_rda/scan_netlist/kaslo_rda.v`` (sha256 ``edf187f3a88a``)
     - written from the top's clock-tree database ``build/kaslo_rda/cts/cts.odb``,
       18,853 top flops, since no final top database exists yet

The top targets take ``build/kaslo_rda/final/final.v`` instead once the final
stage writes it. An earlier clock-tree database of the top, with 17,960 top
flops before the strip registers were added, passed both top runs as well
(chains 16 and 17 of 10,504 flops, chain 18 of 10,505).

Chains
------

.. list-table::
   :header-rows: 1

   * - level
     - chain
     - clock
     - flops
     - parity
   * - partition
     - 0
     - ``rxa_clk``
     - 674
     - even
   * - partition
     - 1
     - ``rxb_clk``
     - 674
     - even
   * - partition
     - 2
     - ``core_clk``
     - 1,705
     - odd
   * - top
     - 0 to 15
     - ``phyN_rxa_clk``, ``phyN_rxb_clk``
     - 674 each
     - even
   * - top
     - 16
     - ``core_clk``
     - 10,802 (partitions 0 to 3, then 3,982 top flops)
     - even
   * - top
     - 17
     - ``core_clk``
     - 10,802 (partitions 4 to 7, then 3,982 top flops)
     - even
   * - top
     - 18
     - ``core_clk``
     - 10,802
     - even
   * - top
     - 19
     - ``hclk``
     - 87
     - odd

Every flop is on exactly one chain (3,053 in the partition, 43,277 in the
block), no chain mixes clocks or runs on an inverted clock, and no chain
ends on a synchronizer's first stage. No chain holds an inverter, so each
parity is that of the chain's length.

Results
-------

Times are wall-clock on three threads, the whole target first and the
simulation alone in brackets.

.. list-table::
   :header-rows: 1

   * - target
     - result
     - time
   * - ``scan-shift-rda_port``
     - SCAN SHIFT PASS, 1,737 cycles, at least 33 bits compared a chain, no mismatch
     - 3 s (1 s)
   * - ``scan-shift-kaslo_rda``
     - SCAN SHIFT PASS, 10,834 cycles, at least 33 bits compared a chain, no mismatch
     - 15 s (8 s, 0.7 GB)
   * - ``reset-x-rda_port``
     - RESET X PASS, 426 checks, every data output known at the end
     - 1 s (under 1 s)
   * - ``reset-x-kaslo_rda``
     - RESET X PASS, 2,237 checks, ``m_axis_tdata`` unknown at the end
     - 7 s (3 s)

All 64 bits of ``m_axis_tdata`` stay X while ``m_axis_tvalid`` is low, since
the readout's data register has no reset. AXI4-Stream allows it, but the
interface note does not say it. ``ahb_hrdata`` and every partition data
output (``part_i``, ``part_q``, ``part_frame``, ``part_range``,
``part_chirp``, ``cfg_rdata``) are known after the resets.

Bad inputs
----------

Each check was seen to fail on a bad input. The swapped netlists are copies
of the partition's netlist with the SI connections of two flops exchanged.

.. list-table::
   :header-rows: 1

   * - input
     - check
     - result
   * - SI of ``u_rotator.s2_rr_low[5]`` and ``u_buffer_b.rd_data[12]``
       swapped, both on chain 2
     - tracer
     - FAIL, 100 flops on no chain (they close into a ring)
   * - the same netlist, with the good netlist's parameters
     - shift
     - FAIL, chain 2, 18 of 33 bits wrong
   * - SI of ``u_buffer_a.g_row[16].entry[4]`` (chain 0) and
       ``u_buffer_b.g_row[14].entry[9]`` (chain 1) swapped
     - tracer
     - FAIL, chains 0 and 1 end on each other's ``scan_out`` and mix
       ``rxa_clk`` with ``rxb_clk``
   * - the same netlist, with the good netlist's parameters
     - shift
     - FAIL, 536 and 539 of 1,064 bits wrong
   * - partition chain 2 given as 1,706 or 1,704 flops
     - shift
     - FAIL, 14 of 33 bits wrong
   * - partition chain 2 given an even parity
     - shift
     - FAIL, 33 of 33 bits wrong
   * - top chain 18 given as 10,803 flops
     - shift
     - FAIL, 15 of 33 bits wrong
   * - ``part_valid`` register fed from its own output, so it has no reset
     - reset
     - FAIL, ``part_valid`` unknown at every check from 2.8 ns on
   * - partition netlist missing, simulator not on the path, top database
       missing
     - make
     - stops with an error (exit 2)

Findings
--------

The partition's stitching does not keep a synchronizer's two stages
together for the bus synchronizers. In each partition 25 of the 26 first
stages of the Gray pointer synchronizers and of ``u_lock_sync`` feed the SI
pin of another flop (the 26th is followed by its own second stage only
because placement put them next to each other), for example::

    note: chain 2: u_lock_sync.stage[0] feeds u_rotator.sample_held[38], not its second stage
    note: chain 0: u_buffer_a.u_rd_gray_sync.stage[1] feeds u_buffer_a.wr_gray[0], not its second stage

The database holds these names with escaped brackets
(``u_lock_sync.stage\[0\]$_DFF_P_``), which the stitching's name pattern for
``stage[n]`` does not match, so they are stitched by location as plain
flops. The reset synchronizers, whose names have no index, stay paired.
Shifting is not affected, but each of these first stages carries an SI load
besides its second stage.

At the top, 43 buffers and inverters form 24 strands whose inputs nothing
drives. They sit on the nets that the RTL's own partition chain connections
left once stitching moved the partition pins to the new chains (the strands
end on the nets once named ``scan_out[0]`` to ``scan_out[17]`` and six
others). They do not touch any chain, but a floating input is a leakage
hazard in silicon and an X in every gate-level run.

Not checked
-----------

* The top was checked on its clock-tree database, not on a routed one.
* Capture cycles are not simulated, and the runs have no timing: shift hold
  and setup are left to the timing analysis of the shift mode.
* The reset run asserts every reset together from time 0. Each reset alone,
  and resets in mid-traffic, are left to the functional testbenches.
