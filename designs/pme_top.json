{
  "top": "pme_top",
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
    "rtl/pme_part.sv",
    "rtl/pme_sync.sv",
    "rtl/pme_reset_sync.sv",
    "rtl/pme_pix_port.sv",
    "rtl/pme_iso_clamp.sv",
    "rtl/pme_part_feed.sv",
    "rtl/pme_qp_map.sv",
    "rtl/pme_csr_port.sv",
    "rtl/pme_csr_regs.sv",
    "rtl/pme_top.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 0.943, "target_ns": 0.943},
    {"port": "csr_clk", "period_ns": 5.0, "target_ns": 5.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "csr_rst_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "pme_top_tb",
    "files": ["tb/pme_tb_pkg.sv", "tb/pme_top_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "timescale": "1ns/1ps",
    "seconds": 12,
    "plusargs": [
      "+test=workload",
      "+test=isolation",
      "+test=reset_core",
      "+test=reset_port",
      "+test=reset_both",
      "+test=reset_held",
      "+test=registers",
      "+test=qp_latency",
      "+test=frame_err"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/pme_model.py",
  "macros": ["fakeram_256x64", "fakeram_256x128", "pme_part"],
  "platform": "asap7",
  "flow": {"config": "flow/pme_top/config.mk", "sdc": ["constraints/pme_top.sdc"]},
  "goal": {"figure": "bench_pipe_mpixels_per_s", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
