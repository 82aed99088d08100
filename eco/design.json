{
  "top": "captiva_bq",
  "files": [
    "build/eco/rtl/bq_pkg.sv",
    "build/eco/rtl/bq_synchronizer.sv",
    "build/eco/rtl/bq_clock_gate.sv",
    "build/eco/rtl/bq_sram_bank.sv",
    "build/eco/rtl/bq_sram_table.sv",
    "build/eco/rtl/bq_sram_result.sv",
    "build/eco/rtl/bq_apb_registers.sv",
    "build/eco/rtl/bq_config_sync.sv",
    "build/eco/rtl/bq_binning.sv",
    "build/eco/rtl/bq_scoreboard.sv",
    "build/eco/rtl/bq_admission.sv",
    "build/eco/rtl/bq_sequencer.sv",
    "build/eco/rtl/bq_lane.sv",
    "build/eco/rtl/bq_collector.sv",
    "build/eco/rtl/bq_result_buffer.sv",
    "build/eco/rtl/bq_output.sv",
    "build/eco/rtl/captiva_bq.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.937,
      "target_ns": 0.937
    },
    {
      "port": "apb_pclk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "apb_presetn",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "captiva_bq_tb",
    "files": [
      "build/eco/tb/bq_ref_pkg.sv",
      "build/eco/tb/captiva_bq_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=backpressure",
      "+test=tiles",
      "+test=apply",
      "+test=apb",
      "+test=edges",
      "+test=resets",
      "+test=crossing",
      "+test=review",
      "+test=peak",
      "+test=drop_frames",
      "+test=drop_reset"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "build/eco/tb/bq_ref_pkg.sv",
  "macros": [
    "fakeram_256x128",
    "fakeram7_256x32",
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/captiva_bq_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_workload_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
