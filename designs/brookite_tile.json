{
  "top": "brookite_tile",
  "files": ["rtl/common/brookite_clock_gate.v", "rtl/tile/*.v"],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 8.695, "target_ns": 8.695}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "bench": {
    "top": "brookite_dpd_tb",
    "files": ["rtl/common/brookite_clock_mux.v", "rtl/common/brookite_reset_sync.v", "rtl/common/brookite_sram_bank.v", "rtl/common/brookite_sram_capture.v", "rtl/top/*.v", "tb/brookite_dpd_tb.sv"],
    "inc": ["tb"],
    "data": ["tests/cases"],
    "seconds": 40,
    "instance": "dut.u_tile_0",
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
  "macros": [],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/tile/config.mk", "sdc": ["constraints/brookite_tile.func.sdc"]},
  "goal": {"figure": "bench_block_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
