Sustained run on the final netlists
===================================

The top testbench's ``workload`` run (twelve chirps at full link rate on all
eight chips, the FFT and the readout of the whole map against the model) was
run on the top's netlist with the routed partition's netlist under each of
its eight instances. The simulation is four-state and starts from X, with
the kit's cell models, the clock gate and SRAM models of the testbench
folder and no timing. The run takes the bench files, the case folder and
the core period from the design description and the plusargs
``+test=workload +period_ns=0.9412``, as the sign-off does. The scan inputs
are held at 0 by the testbench.

The target is ``sustained-final`` in the tools' make include for this run.
It takes the top's final netlist once the final stage writes one, and until
then the netlist written from the top's clock-tree database, as the scan
runs do. It fails when the simulator exits non-zero, when the last line is
not ``BENCH PASS``, on any ``FAIL`` line or a case file that could not be
read, and when ``FIGURE fft_cycles`` or ``FIGURE overflows`` is missing. The
partition testbench has no sustained run, so there is no partition target.

Netlists
--------

.. list-table::
   :header-rows: 1

   * - level
     - netlist (sha256)
     - database (sha256)
   * - top
     - ``build/kaslo_rda/scan_netlist/kaslo_rda.v`` (``55a7b4b027ac``)
     - ``build/kaslo_rda/cts/cts.odb`` (``deaf4a070673``)
   * - top, routed
     - written from the ECO database (``fe70f923958c``)
     - ``build/kaslo_rda/eco/eco.odb`` (``43985c1aba19``)
   * - partition
     - ``build/rda_port/final/final.v`` (``d80f9cc27ecc``)
     - ``build/rda_port/final/final.odb`` (``9352cae01cc1``)

No final database of the top exists yet. The routed run was made by pointing
``SCAN_TOP_NETLIST`` at a netlist written from the top's ECO database, the
input of its final stage, which also holds the fillers and decaps.

Results
-------

Times are wall-clock on four threads, with other layout jobs on the machine.

.. list-table::
   :header-rows: 1

   * - top netlist
     - result
     - figures
     - time
   * - clock tree
     - pass
     - ``fft_cycles 27158``, ``overflows 0``, ``cycles 85694``
     - 56 s (61 s for the target)
   * - routed (ECO)
     - pass
     - ``fft_cycles 27158``, ``overflows 0``, ``cycles 85694``
     - 51 s

The RTL gives the same three figures in the sign-off's simulator. Every beat
of the map matched the model, the chirp strobes came within their 530-cycle
bound, and every port ended locked and tracking. No check failed on an X from
the unknown start, and the simulator printed no warning on either netlist. The
four-state run took about a minute, so Verilator was not needed.

Final netlists of the rebuilt layout
------------------------------------

After the RTL changes of the design review's rows 16 to 18 and the rebuild
of both levels (top flow of 8b19eab), ``make sustained-final`` ran on the
top's final netlist ``build/kaslo_rda/final/final.v`` (``433e9b4db507``)
with the partition's ``build/rda_port/final/final.v`` (``d80f9cc27ecc``):
BENCH PASS, ``FIGURE fft_cycles 27158``, ``FIGURE overflows 0``, exit 0 and
no failure line, in 117 s for the target.

Bad inputs
----------

.. list-table::
   :header-rows: 1

   * - input
     - result
   * - copy of the partition netlist with the output buffer of ``part_i[5]``
       fed from 1'b0
     - FAIL, 12,295 failed checks, first ``beat 0 ... I -3260``, expected
       ``I -3238`` (244 s)
   * - copy of the cases with one bit of beat 999 changed in ``map0.hex``
     - FAIL, 1 failed check at beat 999 (55 s)
   * - copy of the cases without ``map0.hex``
     - FAIL, the file could not be read and all 16,384 beats failed (248 s)
   * - a figure that the testbench does not print (``latency``) added to
       ``SUSTAINED_FIGURES``
     - FAIL, ``no FIGURE line for latency`` after ``BENCH PASS``
   * - partition netlist missing
     - make stops before the run

The testbench exits 0 after ``BENCH FAIL``, so only the log checks fail
these runs. The runs in which most beats fail took about four times as long
as a passing run, with the same netlists in the run without ``map0.hex``.

Not checked
-----------

* The top's final netlist, which does not exist yet.
* Timing: the cell models have no delay and the SRAM model none either.
* One seed and one lane-rate draw. The sign-off's random and all-ones
  starts are not repeated here.

Final netlists of the release build
-----------------------------------

In the clean rebuild of ``make signoff`` at commit ``14d7564``,
``make sustained-final`` ran on the top's final netlist
``build/kaslo_rda/final/final.v`` (``e73795bacbc8``) with the partition's
``build/rda_port/final/final.v`` (``d80f9cc27ecc``, the same as before):
BENCH PASS, ``FIGURE fft_cycles 27158``, ``FIGURE overflows 0``, exit 0 and
no failure line, in 175 s, with other sign-off runs on the machine.

Final netlists of the build of c13806a
--------------------------------------

In the build of ``make signoff SIGNOFF_ARGS=--record`` at commit
``c13806a``, the same run on the top's final netlist (``7668c47b9d9a``) with the
partition's unchanged one (``d80f9cc27ecc``) gave BENCH PASS,
``FIGURE fft_cycles 27158``, ``FIGURE overflows 0``, exit 0 and no
failure line, in 49 s.
