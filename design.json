{
  "top": "dpd",
  "files": [
    "rtl/dpd_arith_pkg.sv",
    "rtl/dpd_compressor.sv",
    "rtl/dpd_reset_sync.sv",
    "rtl/dpd_clock_gate.sv",
    "rtl/dpd_sram_128x64.sv",
    "rtl/dpd_magnitude.sv",
    "rtl/dpd_basis.sv",
    "rtl/dpd_config.sv",
    "rtl/dpd_tables.sv",
    "rtl/dpd_select.sv",
    "rtl/dpd_cmul.sv",
    "rtl/dpd_static.sv",
    "rtl/dpd_lane.sv",
    "rtl/dpd_output.sv",
    "rtl/dpd.sv"
  ],
  "inc": [],
  "clocks": [{"port": "dpd_clk", "period_ns": 0.8138, "target_ns": 0.8138}],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "bench": {
    "top": "dpd_tb",
    "files": ["tb/dpd_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=reset",
      "+test=tables",
      "+test=first_commit",
      "+test=history",
      "+test=gaps",
      "+test=packets",
      "+test=saturation",
      "+test=selects_kept",
      "+test=random"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/dpd_model.py",
  "macros": ["fakeram7_128x64"],
  "platform": "asap7",
  "flow": {"config": "flow/config.mk", "sdc": ["flow/constraints/dpd_func.sdc"]},
  "goal": {"figure": null, "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
