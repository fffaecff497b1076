{
  "top": "rda_port",
  "files": [
    "rtl/rda_sync.sv",
    "rtl/rda_reset_sync.sv",
    "rtl/rda_clock_gate.sv",
    "rtl/rda_lane_framer.sv",
    "rtl/rda_elastic_buffer.sv",
    "rtl/rda_deskew.sv",
    "rtl/rda_unpack.sv",
    "rtl/rda_tracker.sv",
    "rtl/rda_nco.sv",
    "rtl/rda_rotator.sv",
    "rtl/rda_port_regs.sv",
    "rtl/rda_port.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 0.9412, "target_ns": 0.9412},
    {"port": "rxa_clk", "period_ns": 3.2, "target_ns": 3.2},
    {"port": "rxb_clk", "period_ns": 3.2, "target_ns": 3.2}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "rxa_rst_n", "active": "low", "sync": false},
    {"port": "rxb_rst_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "rda_port_tb",
    "files": ["tb/tb_pkg.sv", "tb/tb_clock.sv", "tb/tb_lane.sv", "tb/rda_port_tb.sv"],
    "inc": [],
    "data": ["tests/cases/rda_port"],
    "seconds": 40,
    "plusargs": [
      "+test=regs",
      "+test=tracking",
      "+test=offsets",
      "+test=errors",
      "+test=lane_reset",
      "+test=core_reset",
      "+test=overflow"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/rda_model.py",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/rda_port/config.mk",
    "sdc": ["constraints/rda_port.func.sdc", "constraints/rda_port.shift.sdc"]
  },
  "goal": {"figure": "core_area_um2", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
