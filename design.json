{
  "top": "warminster_acq",
  "files": [
    "rtl/acq_pkg.sv",
    "rtl/acq_apb.sv",
    "rtl/acq_capture.sv",
    "rtl/acq_clock_gate.sv",
    "rtl/acq_codegen.sv",
    "rtl/acq_correlator.sv",
    "rtl/acq_detector.sv",
    "rtl/acq_energy.sv",
    "rtl/acq_gridupd.sv",
    "rtl/acq_lane.sv",
    "rtl/acq_mbist.sv",
    "rtl/acq_mbist_collar.sv",
    "rtl/acq_peaklist.sv",
    "rtl/acq_phasegen.sv",
    "rtl/acq_regs.sv",
    "rtl/acq_replay.sv",
    "rtl/acq_reset_sync.sv",
    "rtl/acq_seq.sv",
    "rtl/acq_sram_2048x64.sv",
    "rtl/acq_sram_512x32.sv",
    "rtl/acq_sram_512x64.sv",
    "rtl/acq_sync.sv",
    "rtl/warminster_acq.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 6.9823,
      "target_ns": 6.9823
    },
    {
      "port": "pclk",
      "period_ns": 31.25,
      "target_ns": 31.25
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "acq_tb",
    "files": [
      "model/acq_model_pkg.sv",
      "tb/acq_tb_pkg.sv",
      "tb/acq_tb_sram_pkg.sv",
      "tb/acq_tb_if.sv",
      "tb/acq_tb_apb.sv",
      "tb/acq_tb_frontend.sv",
      "tb/acq_tb_env.sv",
      "tb/acq_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=reset_clk +seed=1",
      "+test=reset_apb +seed=2",
      "+test=reset_mem +seed=3",
      "+test=refusals",
      "+test=bist",
      "+test=bist_fail",
      "+test=last_group",
      "+test=full_scale",
      "+test=detector +seed=4",
      "+test=job_agc +seed=5",
      "+test=clamp_irq +seed=12"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/acq_model_pkg.sv",
  "macros": [
    "RM_IHPSG13_1P_2048x64_c2_bm_bist",
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_1P_512x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/clocks_func.sdc",
      "constraints/test_off.sdc",
      "constraints/environment.sdc",
      "constraints/west.sdc",
      "constraints/east.sdc",
      "constraints/south.sdc",
      "constraints/crossings.sdc",
      "constraints/capture_memory.sdc"
    ]
  },
  "goal": {
    "figure": "bench_pass_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
