Frame controller and bridge mends
=================================

Three faults of the top's own logic were mended after RTL freeze, in one
change that the top's next build takes through the whole flow. Each has a
unit testbench case that was run on the unmended RTL first and failed, and
passes after the mend. The partition is not touched.

Abort on readout's last beat
----------------------------

An abort taken while the frame's last beat (range bin 255, Doppler bin 63)
waited on the stream sent readout to the stop phase, which went on to a
clearing pass once readout was idle. The beat's acceptance still raised
readout's done, so ``strobe_frame_done`` pulsed and a clearing pass of 1,024
core cycles followed, with a pending start held behind it. The stop phase
now takes done as readout's end, as the readout phase does: the strobe
pulses, no clearing pass runs, and a pending start begins its frame at once
(commit ``7a5acfe``). The same path covers an abort taken in the very cycle
that accepts the last beat.

``rda_frame_ctrl_tb`` gained both cases and a run at eight banks (commit
``461a739``). On the unmended controller::

    MISS at 5426000: abort on the last beat: state 0, expected the pending frame
    MISS at 5426000: abort on the last beat: pending start taken
    MISS at 5446000: abort on the last beat: no clearing pass
    MISS at 6245000: abort with the last beat: state 4, expected idle
    MISS at 6265000: abort with the last beat: no clearing pass
    BENCH FAIL rda_frame_ctrl NUM_BANKS=8, 5 misses

After the mend both ``rda_frame_ctrl_tb.banks4`` and ``.banks8`` end BENCH
PASS.

Address phase inside hresetn
----------------------------

The bridge shifted every address phase taken while its synchronized reset
was low into a hold register, which drove ``ahb_hreadyout`` low for two
``hclk`` cycles. It could not tell a phase inside the reset from one in the
two cycles after ``hresetn`` rises, and only the latter may be held. The
bridge now also reads the raw ``hresetn``: inside the reset a phase gets a
zero-wait OKAY and reaches no register, and ``ahb_hreadyout`` alone records
a phase held after the release (commit ``694e482``).

``rda_ahb_bridge_tb`` presents a NONSEQ word write at edges 3 to 8, 46 and
47 of a 47-edge reset (commit ``b77da71``). On the unmended bridge::

    MISS at 13094000: address phase at edge 7 of hresetn: 2 cycles with HREADYOUT low or HRESP high
    MISS at 13534000: address phase at edge 47 of hresetn: 1 cycles with HREADYOUT low or HRESP high

with the same miss at every other edge, and ``rda_bridge_start_tb.hresetn.1``
gave ``MISS at 28.880 ns: HREADYOUT low in hresetn`` once its old allowance
for that case was taken out.

hresetn alone and the bridge's core side
----------------------------------------

Only the core reset cleared the bridge's core side, so ``hresetn`` alone
left it in its power-up state. Two such states hang the first transfer:
the unused state code with the answer level set, and the access state with
no register request behind it. ``hresetn`` now also reaches the core side
through a core clock synchronizer of its own (``u_bus_core_reset``), and
the unused state code clears the answer level (commit ``74bf747``). An
access that the registers have already taken still completes there, since
they answer without the bridge, and its acknowledge comes long inside the
minimum ``hresetn`` of 32 ``hclk`` cycles. The minimum reset lengths do not
change.

``rda_ahb_bridge_tb`` forces each of the two states and then pulses
``hresetn`` alone for 33 ``hclk`` cycles. On the unmended bridge::

    MISS at 14649000: read after hresetn from stuck core state 0 took 1005.0 ns
    MISS at 15767000: read after hresetn from stuck core state 1 took 1005.0 ns
    BENCH FAIL rda_ahb_bridge, 31 misses

and the random-start runs that had failed since they were written::

    rda_bridge_start_tb.hresetn.5: MISS at 1131.900 ns: transfer at 044 never ended
    rda_bridge_start_tb.hresetn.8: MISS at 1167.290 ns: transfer at 044 never ended

After the mend ``rda_ahb_bridge_tb`` and all 48 random-start runs pass, so
``make unit`` now runs the random-start runs too (commit ``168933d``, 65 runs
in about 5 s on six jobs).

Checks on the mended RTL
------------------------

On commit ``168933d`` the top's sign-off passed design, bench (31 runs),
coverage (98.85% of lines, 97.48% of branches) and mutants (27 of 30, 18 of
20). Its layout, built with ``make signoff`` in a folder of its own, routed
clean, and its sign-off failed the crossings check on the bridge::

    fail reset/core_rst_n: hresetn to u_ahb_bridge.ahb_hreadyout: stage 1 of 2 (u_ahb_bridge.ahb_hreadyout) must feed one flip-flop of its own clock and nothing else, and feeds ahb_hreadyout, u_ahb_bridge.addr_h[10], u_ahb_bridge.addr_h[11] and 14 more

The constraints then took ``hresetn`` as an asynchronous reset, whose
release may come at any phase of ``hclk``, and a register that reads such a
level can go metastable. Telling an address phase at the edge of the release
from one at the edge before it needs that level in the same cycle, which no
synchronizer gives, so the mend rests on AHB-Lite's rule that ``hresetn`` is
released synchronously to ``hclk``. Commit ``f048449`` states that rule in
the interface and integration notes, times ``hresetn`` as a bus input in
both modes, and feeds the core-side synchronizer from the bridge's hclk
reset, so that ``hresetn`` itself reaches hclk registers only and the one
crossing is that synchronizer. The unit and random-start runs pass on it.

The first build of ``f048449`` left that new crossing without a bound, so
synthesis and the layout timed it as a path between ``hclk`` and
``core_clk`` with no common period::

    Note: [FLOW-046] the latest path runs from u_hclk_reset.stage2$_DFF_P_/QN to u_bus_core_reset.stage1$_SDFF_PP1_/D
    u_bus_core_reset.stage1$_SDFF_PP1_/D (SDFHx1_ASAP7_75t_R) 80499.98 80688.34 -188.36 (VIOLATED)

The flow's final timing was -188.4 ps at SS and -132.3 ps of hold at FF, and
bank 0 missed by up to 148 ps behind it. Commit ``b7895ac`` bounds the
crossing at 800 ps with no hold check, as the bridge's handshake levels are,
and the top's build of that commit is recorded in the closure record,
"Build after the frame controller and bridge mends".
