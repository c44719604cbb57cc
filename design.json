{
  "top": "asrc",
  "files": [
    "rtl/asrc_sync.sv",
    "rtl/asrc_reset_sync.sv",
    "rtl/asrc_clock_gate.sv",
    "rtl/asrc_ring_ram.sv",
    "rtl/asrc_coef_ram.sv",
    "rtl/asrc_state_ram.sv",
    "rtl/asrc_in.sv",
    "rtl/asrc_track.sv",
    "rtl/asrc_divider.sv",
    "rtl/asrc_sched.sv",
    "rtl/asrc_window.sv",
    "rtl/asrc_fir_slice.sv",
    "rtl/asrc_fir_acc.sv",
    "rtl/asrc_fir.sv",
    "rtl/asrc_halfband.sv",
    "rtl/asrc_comb.sv",
    "rtl/asrc_remod.sv",
    "rtl/asrc_back.sv",
    "rtl/asrc_out.sv",
    "rtl/asrc_cdc_cfg.sv",
    "rtl/asrc_cdc_event.sv",
    "rtl/asrc_cdc_read.sv",
    "rtl/asrc_cdc_coef.sv",
    "rtl/asrc_apb.sv",
    "rtl/asrc_host.sv",
    "rtl/asrc.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "pclk",
      "period_ns": 10.0,
      "target_ns": 10.0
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
    "top": "asrc_tb",
    "files": [
      "tb/asrc_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=fill_late",
      "+test=reset_core",
      "+test=reset_apb",
      "+test=coef_access",
      "+test=backpressure",
      "+test=tracker_errors",
      "+test=overload",
      "+test=long_stall",
      "+test=engine_stop +pclk_ns=10.02",
      "+test=scan_reset +scan_mode=1",
      "+test=clip_reset"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/asrc_model.py",
  "macros": [
    "fakeram7_256x256",
    "fakeram_256x128",
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/synth/config.mk",
    "sdc": [
      "constraints/asrc_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_fir_cycles_per_sample",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Design & Simulation of 128x Interpolator Filter",
      "A Novel Multi-Stage Interpolation Filter Design Technique for High-Resolution Sigma-Delta DAC"
    ]
  }
}
