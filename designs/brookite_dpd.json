{
  "top": "brookite_dpd",
  "files": ["rtl/common/*.v", "rtl/tile/*.v", "rtl/top/*.v"],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 8.695, "target_ns": 8.695},
    {"port": "cfg_clk", "period_ns": 17.39, "target_ns": 17.39}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "bench": {
    "top": "brookite_dpd_tb",
    "files": ["tb/brookite_dpd_tb.sv"],
    "inc": ["tb"],
    "data": ["tests/cases"],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=stalls +seed=1",
      "+test=blocks",
      "+test=terms",
      "+test=axi",
      "+test=resets",
      "+test=singular",
      "+test=zero_pivot",
      "+test=capture_mid_fold",
      "+test=backpressure",
      "+test=newton_ties"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/brookite_model.py",
  "macros": ["RM_IHPSG13_1P_512x32_c2_bm_bist", "RM_IHPSG13_2P_256x32_c2_bm_bist", "brookite_tile"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/top/config.mk", "sdc": ["constraints/brookite_dpd.func.sdc"]},
  "goal": {"figure": "bench_solve_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
