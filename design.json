{
  "top": "denc",
  "files": ["rtl/*.v"],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 1.0, "target_ns": 1.0},
    {"port": "cfg_clk", "period_ns": 2.0, "target_ns": 2.0}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "cfg_rst_n", "active": "low", "sync": false}],
  "bench": {
    "top": "denc_tb",
    "files": ["tb/denc_tb.sv"],
    "inc": ["tb"],
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +seed=1",
      "+test=dict_bucket_full +seed=2",
      "+test=alias +seed=4",
      "+test=invalid_length +seed=5",
      "+test=stalls +seed=6",
      "+test=short_pages +seed=7",
      "+test=clear +seed=8",
      "+test=registers +seed=9",
      "+test=reset_core +seed=10",
      "+test=reset_cfg +seed=11",
      "+test=reset_both +seed=12",
      "+test=page_rate +seed=13"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/denc_model.py",
  "macros": ["fakeram_256x128", "fakeram7_256x256", "fakeregfile_128x64"],
  "platform": "asap7",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/denc_func.sdc"]},
  "goal": {"figure": "excess_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
