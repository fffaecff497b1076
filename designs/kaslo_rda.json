{
  "top": "kaslo_rda",
  "files": [
    "rtl/rda_sync.sv",
    "rtl/rda_reset_sync.sv",
    "rtl/rda_reset_region.sv",
    "rtl/rda_clock_gate.sv",
    "rtl/rda_sram_256x256.sv",
    "rtl/rda_lane_framer.sv",
    "rtl/rda_elastic_buffer.sv",
    "rtl/rda_deskew.sv",
    "rtl/rda_unpack.sv",
    "rtl/rda_tracker.sv",
    "rtl/rda_nco.sv",
    "rtl/rda_rotator.sv",
    "rtl/rda_port_regs.sv",
    "rtl/rda_port.sv",
    "rtl/rda_port_bus.sv",
    "rtl/rda_bank.sv",
    "rtl/rda_frame_ctrl.sv",
    "rtl/rda_fft_twiddle.sv",
    "rtl/rda_fft_butterfly.sv",
    "rtl/rda_fft.sv",
    "rtl/rda_axis_out.sv",
    "rtl/rda_regs.sv",
    "rtl/rda_cfg_pipe.sv",
    "rtl/rda_ahb_bridge.sv",
    "rtl/kaslo_rda.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 0.9412, "target_ns": 0.9412},
    {"port": "phy0_rxa_clk", "period_ns": 3.2, "target_ns": 3.2},
    {"port": "phy0_rxb_clk", "period_ns": 3.2, "target_ns": 3.2},
    {"port": "phy1_rxa_clk", "period_ns": 3.2, "target_ns": 3.2},
    {"port": "phy1_rxb_clk", "period_ns": 3.2, "target_ns": 3.2},
    {"port": "phy2_rxa_clk", "period_ns": 3.2, "target_ns": 3.2},
    {"port": "phy2_rxb_clk", "period_ns": 3.2, "target_ns": 3.2},
    {"port": "phy3_rxa_clk", "period_ns": 3.2, "target_ns": 3.2},
    {"port": "phy3_rxb_clk", "period_ns": 3.2, "target_ns": 3.2},
    {"port": "phy4_rxa_clk", "period_ns": 3.2, "target_ns": 3.2},
    {"port": "phy4_rxb_clk", "period_ns": 3.2, "target_ns": 3.2},
    {"port": "phy5_rxa_clk", "period_ns": 3.2, "target_ns": 3.2},
    {"port": "phy5_rxb_clk", "period_ns": 3.2, "target_ns": 3.2},
    {"port": "phy6_rxa_clk", "period_ns": 3.2, "target_ns": 3.2},
    {"port": "phy6_rxb_clk", "period_ns": 3.2, "target_ns": 3.2},
    {"port": "phy7_rxa_clk", "period_ns": 3.2, "target_ns": 3.2},
    {"port": "phy7_rxb_clk", "period_ns": 3.2, "target_ns": 3.2},
    {"port": "hclk", "period_ns": 2.5, "target_ns": 2.5}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "hresetn", "active": "low", "sync": false},
    {"port": "phy0_rxa_rst_n", "active": "low", "sync": false},
    {"port": "phy0_rxb_rst_n", "active": "low", "sync": false},
    {"port": "phy1_rxa_rst_n", "active": "low", "sync": false},
    {"port": "phy1_rxb_rst_n", "active": "low", "sync": false},
    {"port": "phy2_rxa_rst_n", "active": "low", "sync": false},
    {"port": "phy2_rxb_rst_n", "active": "low", "sync": false},
    {"port": "phy3_rxa_rst_n", "active": "low", "sync": false},
    {"port": "phy3_rxb_rst_n", "active": "low", "sync": false},
    {"port": "phy4_rxa_rst_n", "active": "low", "sync": false},
    {"port": "phy4_rxb_rst_n", "active": "low", "sync": false},
    {"port": "phy5_rxa_rst_n", "active": "low", "sync": false},
    {"port": "phy5_rxb_rst_n", "active": "low", "sync": false},
    {"port": "phy6_rxa_rst_n", "active": "low", "sync": false},
    {"port": "phy6_rxb_rst_n", "active": "low", "sync": false},
    {"port": "phy7_rxa_rst_n", "active": "low", "sync": false},
    {"port": "phy7_rxb_rst_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "kaslo_rda_tb",
    "files": ["tb/tb_pkg.sv", "tb/tb_clock.sv", "tb/tb_lane.sv", "tb/kaslo_rda_tb.sv"],
    "inc": [],
    "data": ["tests/cases/kaslo_rda"],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=registers",
      "+test=forwarding",
      "+test=lane_reset",
      "+test=lost_lane",
      "+test=core_reset",
      "+test=saturation",
      "+test=resets",
      "+test=sequencing",
      "+test=link_errors",
      "+test=readout"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/rda_model.py",
  "macros": ["fakeram7_256x256", "rda_port"],
  "platform": "asap7",
  "flow": {
    "config": "flow/kaslo_rda/config.mk",
    "sdc": ["constraints/kaslo_rda.func.sdc", "constraints/kaslo_rda.shift.sdc"]
  },
  "goal": {"figure": "core_area_um2", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
