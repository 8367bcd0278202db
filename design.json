{
  "top": "dottyback",
  "files": [
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "rtl/sram_256x64.sv",
    "rtl/rsqrt_unit.sv",
    "rtl/blk_exp.sv",
    "rtl/cmac_lane.sv",
    "rtl/lane_array.sv",
    "rtl/chol_diag.sv",
    "rtl/bank_xbar.sv",
    "rtl/chan_ingress.sv",
    "rtl/seq_ctrl.sv",
    "rtl/wgt_egress.sv",
    "rtl/cfg_regs.sv",
    "rtl/mbist_ctrl.sv",
    "rtl/jtag_tap.sv",
    "rtl/dottyback.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 1.0172, "target_ns": 1.0172},
    {"port": "reg_clk", "period_ns": 2.0345, "target_ns": 2.0345},
    {"port": "tck", "period_ns": 20.0, "target_ns": 20.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "reg_rst_n", "active": "low", "sync": false},
    {"port": "trst_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "dottyback_tb",
    "files": ["tb/dottyback_tb_pkg.sv", "tb/dottyback_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=rst_core",
      "+test=rst_reg",
      "+test=rst_tap",
      "+test=backpressure",
      "+test=short_packet",
      "+test=lone_user",
      "+test=mbist_traffic",
      "+test=cfg_change",
      "+test=axi",
      "+test=tap",
      "+test=mbist_fault +sram_fault=u_work[2]"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/slnr_model.py",
  "macros": ["fakeram_256x64"],
  "platform": "asap7",
  "flow": {"config": "flow/setup.tcl", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": "lane_cycles_per_user_subband", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
