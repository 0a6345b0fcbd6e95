{
  "top": "marg",
  "files": [
    "rtl/marg_pkg.sv",
    "rtl/marg_apb.sv",
    "rtl/marg_bank_if.sv",
    "rtl/marg_bist.sv",
    "rtl/marg_event_xfer.sv",
    "rtl/marg_fma.sv",
    "rtl/marg_fma_adder.sv",
    "rtl/marg_fma_booth.sv",
    "rtl/marg_fma_csa.sv",
    "rtl/marg_fma_lzc.sv",
    "rtl/marg_hazard.sv",
    "rtl/marg_icg.sv",
    "rtl/marg_job_ctrl.sv",
    "rtl/marg_lane.sv",
    "rtl/marg_pivot.sv",
    "rtl/marg_recip_seed.sv",
    "rtl/marg_reg_xfer.sv",
    "rtl/marg_reset_sync.sv",
    "rtl/marg_sequencer.sv",
    "rtl/marg_sram_rf.sv",
    "rtl/marg_sram_sp.sv",
    "rtl/marg_stream_in.sv",
    "rtl/marg_stream_out.sv",
    "rtl/marg_sync.sv",
    "rtl/marg_tri_addr.sv",
    "rtl/marg_update.sv",
    "rtl/marg_update_fifo.sv",
    "rtl/marg.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    },
    {
      "port": "apb_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "apb_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "marg_tb",
    "files": [
      "tb/models/fakeram_256x128.v",
      "tb/models/fakeregfile_64x64.v",
      "tb/marg_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=keyframe",
      "+test=landmarks",
      "+test=backpressure",
      "+test=errors",
      "+test=pivots",
      "+test=fullrange",
      "+test=padding",
      "+test=exact",
      "+test=apb",
      "+test=resets",
      "+test=power_virus",
      "+test=corners"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/marg_model",
  "macros": [
    "fakeram_256x128",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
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
