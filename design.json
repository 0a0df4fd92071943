{
  "top": "fme",
  "files": [
    "rtl/fme_pkg.sv",
    "rtl/fme_sram_256x64.sv",
    "rtl/fme_sram_256x32.sv",
    "rtl/fme_clock_gate.sv",
    "rtl/fme_reset_sync.sv",
    "rtl/fme_cmd.sv",
    "rtl/fme_win_load.sv",
    "rtl/fme_org_load.sv",
    "rtl/fme_result.sv",
    "rtl/fme_feedthrough.sv",
    "rtl/fme_sched.sv",
    "rtl/fme_align.sv",
    "rtl/fme_interp.sv",
    "rtl/fme_bilin.sv",
    "rtl/fme_former.sv",
    "rtl/fme_satd_lane.sv",
    "rtl/fme_cost.sv",
    "rtl/fme_engine.sv",
    "rtl/fme.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 6.25, "target_ns": 6.25},
    {"port": "fab_clk", "period_ns": 10.0, "target_ns": 10.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "fab_rst_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "fme_tb",
    "files": ["tb/fme_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 10,
    "plusargs": [
      "+test=workload",
      "+test=mixed +seed=1",
      "+test=config",
      "+test=framing +seed=3 +hold_win_tag=2b +block_res_tag=ea",
      "+test=seeds",
      "+test=order",
      "+test=reset_core +seed=1",
      "+test=seed_source",
      "+test=layers",
      "+test=reset_both +seed=4",
      "+test=reset_fabric +seed=5",
      "+test=fab_release +seed=6"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/fme_model.py",
  "macros": ["RM_IHPSG13_1P_256x64_c2_bm_bist", "RM_IHPSG13_1P_256x32_c2_bm_bist"],
  "platform": "ihp-sg13g2",
  "flow": {"config": null, "sdc": ["constraints/fme_func.sdc"]},
  "goal": null,
  "lineage": {"kind": "own", "documents": []}
}
