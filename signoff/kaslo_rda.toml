include = "signoff/kaslo_rda.limits.toml"
design = "designs/kaslo_rda.json"

# At the top every tool gets three times its usual time-out, for the size.
patience = 3

[vars]
port_views = "build/rda_port/handoff"

[files]
synth = "build/kaslo_rda/synth/netlist.v"
def = "build/kaslo_rda/final/final.def"
gds = "build/kaslo_rda/final/final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/kaslo_rda.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/kaslo_rda.shift.sdc"]

# MACROS
[[macro]]
name = "fakeram7_256x256"
model = ["tb/models/fakeram7_256x256.sv"]

# The partition's routed layout and one timing view a corner from its
# extracted wires, each written in a session of its own. The early check
# runs before the partition is routed and takes the views of its placement
# (-D port_views=build/kaslo_rda/views). The abstract is the same at both.
[[macro]]
name = "rda_port"
lef = "build/rda_port/abstract/rda_port.lef"
gds = "build/rda_port/handoff/rda_port.gds"
lib = { slow = "$port_views/rda_port_slow.lib", typical = "$port_views/rda_port_typical.lib", fast = "$port_views/rda_port_fast.lib" }

# PORT BUDGETS
# Scan chains are timed on their own clocks with 60% of the period outside,
# as every port in shift mode.
[[timing.port]]
name = ["scan_in", "scan_out"]
modes = ["func"]
input_pct = [0.0, 60.0]
output_pct = [0.0, 60.0]

[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0.0, 60.0]
output_pct = [0.0, 60.0]

# hresetn is released synchronously to hclk, as AHB-Lite requires, and takes
# the bus's budget.
[[timing.port]]
name = "hresetn"
modes = ["func"]
input_ns = [0.0, 1.38]

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["*.request_h", "*.answer_c", "*.ready_c"]
reason = "AHB bridge handshake levels and the core-ready flag, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["*.addr_h", "*.write_h", "*.wdata_h", "*.rdata_c"]
reason = "bridge address, data and direction, held until the synchronized handshake level has been seen"

# The raw core reset enters each hardened partition, which releases it
# through its own synchronizers (u_core_reset_sync, and the elastic
# buffers' read-side reset chains). Those are inside the partition's
# abstract, so the top can't see them; the partition's own crossings run
# (signoff/rda_port.toml, scheme reset on core_rst_n) checks them.
[[crossing]]
scheme = "other"
from = ["core_rst_n"]
to = ["u_port0.core_rst_n", "u_port1.core_rst_n", "u_port2.core_rst_n", "u_port3.core_rst_n",
      "u_port4.core_rst_n", "u_port5.core_rst_n", "u_port6.core_rst_n", "u_port7.core_rst_n"]
modes = ["func"]
reason = "raw core reset into each partition's core_rst_n pin; synchronized inside rda_port by u_core_reset_sync and the elastic buffers' read-side reset chains, which the partition's own crossings run verifies; not verified at the top"

# Each raw lane reset enters its partition's lane reset pin, which the
# partition releases through its own synchronizers (u_rxa_reset_sync or
# u_rxb_reset_sync, and the elastic buffer's u_lane_reset_sync); the
# partition's own crossings run checks them.
[[crossing]]
scheme = "other"
from = ["phy0_rxa_rst_n", "phy0_rxb_rst_n", "phy1_rxa_rst_n", "phy1_rxb_rst_n", "phy2_rxa_rst_n", "phy2_rxb_rst_n",
      "phy3_rxa_rst_n", "phy3_rxb_rst_n", "phy4_rxa_rst_n", "phy4_rxb_rst_n", "phy5_rxa_rst_n", "phy5_rxb_rst_n",
      "phy6_rxa_rst_n", "phy6_rxb_rst_n", "phy7_rxa_rst_n", "phy7_rxb_rst_n"]
to = ["u_port0.rxa_rst_n", "u_port0.rxb_rst_n", "u_port1.rxa_rst_n", "u_port1.rxb_rst_n", "u_port2.rxa_rst_n",
      "u_port2.rxb_rst_n", "u_port3.rxa_rst_n", "u_port3.rxb_rst_n", "u_port4.rxa_rst_n", "u_port4.rxb_rst_n",
      "u_port5.rxa_rst_n", "u_port5.rxb_rst_n", "u_port6.rxa_rst_n", "u_port6.rxb_rst_n", "u_port7.rxa_rst_n",
      "u_port7.rxb_rst_n"]
modes = ["func"]
reason = "raw lane resets into each partition's rxa_rst_n and rxb_rst_n pins; synchronized inside rda_port by u_rxa_reset_sync, u_rxb_reset_sync and the elastic buffers' u_lane_reset_sync, which the partition's own crossings run verifies; not verified at the top"

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
modes = ["func"]
reason = "raw core reset, released through a reset synchronizer in every top domain that it clears; the lane resets clear no top register"

# hresetn is released synchronously to hclk, as AHB-Lite requires, and is
# timed as a bus input. Only its synchronized hclk reset crosses, into the
# core clock.
[[crossing]]
scheme = "synchroniser"
from = ["u_hclk_reset.stage2"]
reason = "the bridge's hclk reset into the core clock through the bridge's core-side reset synchronizer, so that hresetn alone clears both sides of the handshake"

# STRUCTURE
[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]"]
reason = "the bridge takes a transfer when HSEL, HREADY and HTRANS[1] are set; a register slave treats SEQ as NONSEQ, so HTRANS[0] is not needed"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains stitched after placement"
