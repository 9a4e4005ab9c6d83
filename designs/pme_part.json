{
  "top": "pme_part",
  "files": [
    "rtl/pme_sram_256x64.sv",
    "rtl/pme_sram_256x128.sv",
    "rtl/pme_ingress.sv",
    "rtl/pme_expand.sv",
    "rtl/pme_reduce0.sv",
    "rtl/pme_oct_sched.sv",
    "rtl/pme_coarse.sv",
    "rtl/pme_energy.sv",
    "rtl/pme_combine.sv",
    "rtl/pme_part.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 0.943, "target_ns": 0.943}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "bench": {
    "top": "pme_part_tb",
    "files": ["tb/pme_tb_pkg.sv", "tb/pme_part_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "timescale": "1ns/1ps",
    "seconds": 3,
    "plusargs": [
      "+test=workload",
      "+test=stalls +seed=1",
      "+test=stalls +seed=2",
      "+test=shapes",
      "+test=norm",
      "+test=frame_err",
      "+test=reset",
      "+test=idle",
      "+test=long",
      "+test=stray"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/pme_model.py",
  "macros": ["fakeram_256x64", "fakeram_256x128"],
  "platform": "asap7",
  "flow": {"config": "flow/pme_part/config.mk", "sdc": ["constraints/pme_part.sdc"]},
  "goal": {"figure": "bench_pipe_mpixels_per_s", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
