Accumulation banks
==================

Each bank adds the partials of its range bins into its own SRAMs. A bank holds
``16 / NUM_BANKS`` SRAMs and sees all eight port buses. It keeps one holding
register for each port, grants one of them a cycle and runs the granted
partial through a read-modify-write pipeline. The SRAMs are single-ported, so
the pipeline forwards the newest version of a word whenever that word is still
on its way to the SRAM. This note describes the pipeline as built in
``rtl/rda_bank.sv``, ``rtl/rda_port_bus.sv`` and ``rtl/rda_sram_256x256.sv``,
the two Murphi models that shaped it, and the testbenches.

We number cycles by the clock edge that ends them. A register "of cycle k" is
loaded at the end of cycle k, and the SRAM "takes" a request at the end of the
cycle in which its pins carry it.

Pipeline
--------

.. list-table::
   :header-rows: 1
   :widths: 8 30 62

   * - cycle
     - register
     - work in the cycle before it is loaded
   * - 0
     - port bus input register
     - none, the partition's outputs are registers
   * - 1
     - west and east transport registers, drop pulse
     - accept check against the frame's controls
   * - 2
     - holding register of the port in the bank
     - bank select (``range mod NUM_BANKS``)
   * - 3
     - grant stage
     - round robin among eligible holding registers, crossbar select
   * - 4
     - select stage
     - SRAM read taken, forwarding distance and read request picked
   * - 5
     - add stage, captured read data
     - forwarded word and its cell chosen (distance 1, 2 or 3)
   * - 6
     - write register
     - 32-bit saturating add on I and Q, merge into the word
   * - 7
     - write event, SRAM write taken
     -

Without contention a partial is written seven cycles after it enters the
input register, and ``ev_valid`` is set by the same edge that writes the
SRAM, so the frame controller sees the write event in cycle 8. A grant in
cycle ``g`` has its read taken at the end of ``g+1`` and its write at the end
of ``g+4``. The saturation count of an add is set by the edge that loads the
write register, one cycle before the write.

The word of a partial in the bank is ``{range[7:log2(NUM_BANKS)], chirp[5:2]}``
and its slot is ``chirp[1:0]``, as the interface note's section "Map and
accumulation" gives them. The upper bits of the word select the SRAM and the
lower eight are its address.

Grant rule
~~~~~~~~~~

Every grant reserves its write slot at ``g+4``. The only request that can
already hold that slot is the grant's own write, so the rule comes down to the
read. A read at ``g+1`` would meet the write of the grant made at ``g-3``, which
sits in the add stage during cycle ``g``. A partial that needs a read is
therefore eligible only while the add stage is empty. A partial that will be
forwarded needs no read and takes only its write slot.

Eligibility is a register. Each holding register carries two registered
flags, set when its partial arrives and shifted along as the pipeline moves:
its word is in the select stage, and its word is in the add stage. A partial
whose word is in either stage is always eligible. A partial that matches only
the grant just made is not known to be forwardable in time, so while a write
is due it waits one cycle and then goes at distance 2. The bank model checks
this rule as built.

Among the eligible holding registers the arbiter takes the first one after the
last winner, in port order (round robin). The order of partials among ports is
free. The partials of one port stay in order, since each port has a single
holding register.

Forwarding
~~~~~~~~~~

Let ``d`` be the distance between a grant and the nearest earlier grant of the
same word, among the three before it. The newest version of the word is then:

.. list-table::
   :header-rows: 1
   :widths: 10 46 44

   * - ``d``
     - newest version
     - taken
   * - 1
     - the word the add stage is merging, with its own slot replaced by the
       adder's result
     - base word at the select stage, the adder's result through the 2:1
       select in the add stage when the slots are equal
   * - 2
     - the write register
     - select stage
   * - 3
     - the write register one cycle later
     - select stage
   * - 4 or more
     - the SRAM
     - read

The whole 256-bit word is forwarded and the partial is added into its own
slot, so partials of other slots in the same word are kept. The matches for all
three distances are known at the grant, so the delayed write register needs no
address of its own. The only one-cycle loop is the adder's result through the
2:1 select back into the adder. The cell that enters the adder is an AND-OR on
registered one-hot picks of SRAM and slot, so no decode sits in the add cycle.

Access port
~~~~~~~~~~~

The access port serves the clearing pass, the FFT and readout. It is used only
outside accumulate, and it takes the SRAMs whenever ``ext_en`` is set. The
request goes to the SRAM pins through a select only, so a request in cycle
``t`` is taken at the end of ``t``, which the plan's section "Inner
interfaces" calls reaching the SRAM at ``t+1``. Its read data are held by the bank's read
register from cycle ``t+2`` until the next read of any SRAM in the bank, and
``ext_rdata`` is that register. A read
requested at ``t+1`` or later sees a write requested at ``t``.

The SRAM macro's output is undefined after any cycle without ``ce``. The
bank therefore captures the selected SRAM's word in one read register in the
cycle after a read and holds it otherwise, with the add stage's cell captured
beside it. The wrapper passes the macro's output straight through.

Ports of the bank
~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 34 8 58

   * - port
     - dir
     - function
   * - ``port_valid[7:0]``, ``port_range[63:0]``, ``port_chirp[47:0]``,
       ``port_i[255:0]``, ``port_q[255:0]``
     - in
     - the eight ports' transport registers, port ``n`` in slice ``n``
   * - ``ext_en``, ``ext_we``, ``ext_addr[AW-1:0]``, ``ext_wdata[255:0]``
     - in
     - access port request, ``AW = 12 - log2(NUM_BANKS)``
   * - ``ext_rdata[255:0]``
     - out
     - access port read data
   * - ``ev_valid``, ``ev_port[2:0]``, ``ev_chirp[5:0]``, ``ev_last``
     - out
     - one write event for each SRAM write; ``ev_last`` for range bin 255
   * - ``sat_count[1:0]``
     - out
     - saturations of one add, 0 to 2
   * - ``busy``
     - out
     - a partial for this bank at its inputs, in a holding register, in a
       pipeline stage or in the write event register (an OR of registers)
   * - ``holding_overflow``
     - out
     - a partial met a full holding register, one cycle after it arrived

A partial that meets a full holding register overwrites it. That is an error
of the sender, so an assertion fires as well. ``NUM_BANKS`` other than 2, 4 or
8, and ``BANK`` outside the bank count, stop elaboration.

The longest time a partial spent in its holding register, with all eight ports
sending to eight different words of one bank in the same cycle, was 14 cycles.
In bin order a port's partials reach one bank ``12 * NUM_BANKS`` cycles apart,
which leaves room. Two partials of one port for one bank must never be less
than 14 cycles apart.

Port bus
~~~~~~~~

The port bus takes the partition's outputs into its input register, checks
each partial against the frame's controls (accumulate state, the port's
``PORT_EN`` bit, ``FRAME_NUM`` and ``CHIRPS``) and loads two equal transport
registers, west and east. A partial is checked against the controls of the
cycle in which it sits in the input register. ``chirps`` is the frame's
latched ``CHIRPS`` after the interface note's rule for other values, so it
lies between 4 and 64. The drop pulse is loaded with the transport registers.

Models
------

Both models are written for Rumur and run with
``make -f model/murphi/model.mk model``, which needs the Debian package
``rumur``. Each model also carries a ``MUTANT`` constant. The make target
builds every mutant and requires it to fail with its own message, so that the
checks are seen to bite. The frame model takes about half a minute and the
bank model about eight minutes, mostly for its liveness proof.

Frame model
~~~~~~~~~~~

The frame model (``frame.m``) puts the frame states of the interface note's
section "Frame sequencing" against the partials on their way to the map. It
has two ports, two chirp numbers and two frame numbers, which is the smallest
size at which partials of different ports, chirps and frames meet. Software
starts frames with any ``FRAME_NUM``, ``CHIRPS`` of 1 or 2 and any port
enables, aborts, and sets or clears the time-out at any moment. Ports send any
frame number and chirp at any moment and may die.

It checks that:

* no partial of another frame number, outside the chirp window or of a
  disabled port reaches the map;
* the map is written only in accumulate or in the drain that closes it, and a
  write event arrives in no other state;
* the bank and its access port are never in use together;
* a frame returns to idle once software stops, unless it waits with no
  time-out on a dead port;
* no state is stuck.

Bank model
~~~~~~~~~~

The bank model (``bank.m``) follows the pipeline above cycle by cycle, with
three ports, two words of two slots and five partials a run. Ports send
whenever their holding register is free at the edge, which is more than any
partition can. Every partial adds one to its cell.

It checks that:

* every SRAM write holds exactly the partials granted to that word before it,
  and the SRAM equals the partials sent once the pipeline drains;
* the SRAM port is never used twice in a cycle;
* a partial waits at most 6 cycles in its holding register after the cycle in
  which it could first be granted, and the pipeline can always drain.

Its covers confirm the two cases that forwarding must get right: a fourth
grant in four cycles at distance 3 (bins 20, 24, 28 and 20), and a partial
for chirp 4 right after one for chirp 5 of the same word, at distance 1.

What the models leave out
~~~~~~~~~~~~~~~~~~~~~~~~~

The frame model has no time. The time-out is an event that may come at any
moment, and a partial moves through each stage in any order with the rest. It
has one bin a chirp, which is also the last, and one partial in flight per
stage and port. It models no data, no counters and no strobes, and a start and
an abort in one cycle are two separate events.

The bank model has three ports instead of eight and one SRAM per bank. It
leaves out the access port, the write event, ``busy``, the clock gate, reset
and saturation, and it does not check the 14-cycle bound for eight ports,
which comes from the testbench.

Decisions the models forced
~~~~~~~~~~~~~~~~~~~~~~~~~~~

* An abort in accumulate drains the banks before the clearing pass starts.
  Without it a late partial is written while the map is cleared (frame mutant
  1).
* ``busy`` covers the partials at the bank's inputs, so a partial accepted in
  the last cycle of accumulate is waited for (frame mutant 2).
* Write events arrive during the drain after a frame has closed, so the frame
  controller must expect them there.
* A read is granted only while no write is due in its read cycle. Without
  that rule and forwarding at distance 3 the port is used twice (bank
  mutant 1).
* At distance 1 the whole word is forwarded and the adder's result is taken
  only for the same slot. Otherwise chirp 5's sum is lost when chirp 4 of the
  same word follows it (bank mutant 2).
* Timing later made eligibility a register. The bank model was changed with it
  and still passes.

Testbenches
-----------

``tb/unit/rda_bank_tb.sv`` clears the bank through the access port, runs
directed cases and random traffic, and reads the whole bank back against a
scoreboard. It checks every write event and the saturation count, and
requires grants at every distance. Its cases are: bins 20, 24, 28 and 20
granted in four cycles, chirp 5 then chirp 4 of one word back to back, a read
three cycles after a read (bank model counterexample), ``busy`` with a partial
at the inputs (frame model counterexample), distance 2, eight ports into one
word, saturation both ways, eight reads at once, and 12-cycle random traffic
of eight ports walking through the bins. ``tb/unit/rda_port_bus_tb.sv``
checks the accept check, the drop pulse and both transport copies against a
cycle model, including a partial that meets the end of accumulate.

Both benches print ``BENCH PASS`` or ``BENCH FAIL`` and stop with an error on
failure. Each runs in well under a second once built::

    verilator --binary --timing --assert --Mdir build/bank_tb --top-module rda_bank_tb \
      -GNUM_BANKS=4 -GBANK=0 tb/unit/rda_bank_tb.sv rtl/rda_bank.sv rtl/rda_sram_256x256.sv \
      rtl/rda_clock_gate.sv tb/models/fakeram7_256x256.sv tb/models/ICGx1_ASAP7_75t_R.sv
    build/bank_tb/Vrda_bank_tb
    verilator --binary --timing --assert --Mdir build/port_bus_tb --top-module rda_port_bus_tb \
      tb/unit/rda_port_bus_tb.sv rtl/rda_port_bus.sv
    build/port_bus_tb/Vrda_port_bus_tb

.. list-table::
   :header-rows: 1

   * - run
     - result
   * - bank, 4 banks, bank 0, both simulators
     - pass, about 1,500 random partials, longest hold 14 cycles
   * - bank, 2 banks, bank 1
     - pass, 2,985 random partials
   * - bank, 8 banks, bank 7
     - pass, 726 random partials
   * - bank with the adder's result forwarded for any slot
     - fail (chirp 5 then chirp 4, eight ports into one word)
   * - bank with distance 3 taken from the write register
     - fail (bins 20, 24, 28, 20, random traffic)
   * - port bus, both simulators
     - pass
   * - port bus with ``chirp <= CHIRPS``
     - fail

Size and timing
---------------

Synthesis of one bank at the slow corner, with ideal clocks and wires
estimated by fan-out, gave:

.. list-table::
   :header-rows: 1

   * - ``NUM_BANKS``
     - cells
     - registers
     - worst slack at 941 ps
   * - 2
     - 14,755
     - 4,038
     - +56 ps
   * - 4
     - 10,244
     - 2,977
     - +55 ps
   * - 8
     - 7,934
     - 2,440
     - +30 ps

The worst path is the add cycle, from the read data through the adder and the
merge into the write register. At four banks the banks alone come to about
41,000 cells, over the plan's 19,000 for all of the top's own logic. These
figures are from a first version that held read data in every SRAM wrapper
(256 registers for each SRAM); the bank now captures only the selected word
and its cell, 320 registers a bank.
