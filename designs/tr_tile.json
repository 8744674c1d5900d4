{
  "top": "tr_tile",
  "files": [
    "rtl/tr_pkg.sv",
    "rtl/tr_phase_adder.sv",
    "rtl/tr_slot_map.sv",
    "rtl/tr_sample_select.sv",
    "rtl/tr_coef_bank.sv",
    "rtl/tr_interpolator.sv",
    "rtl/tr_band_edge_ted.sv",
    "rtl/tr_tile.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 0.941, "target_ns": 0.941}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "bench": {
    "top": "tr_tile_tb",
    "files": ["tb/tr_tile_ref.sv", "tb/tr_tile_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=stream +seed=1",
      "+test=gaps +seed=2",
      "+test=corners +seed=3",
      "+test=config +seed=4",
      "+test=reset +seed=5",
      "+test=mixed +seed=6",
      "+test=mixed +seed=7",
      "+test=vectors +cases=clamp_t2,corner_t1,corner_t6,dense_t0,dense_t7,slow_t4,sparse_t3,sweep_t5"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/maupin_tr.py",
  "macros": [],
  "platform": "asap7",
  "flow": {"config": "flow/tile.mk", "sdc": ["constraints/tr_tile_func.sdc"]},
  "goal": null,
  "lineage": {"kind": "own", "documents": []}
}
