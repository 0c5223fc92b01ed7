{
  "top": "genil_cmu",
  "files": [
    "build/eco/src/rtl/cmu_pkg.sv",
    "build/eco/src/rtl/cmu_aggregator.sv",
    "build/eco/src/rtl/cmu_bist_seq.sv",
    "build/eco/src/rtl/cmu_clock_gate.sv",
    "build/eco/src/rtl/cmu_credit.sv",
    "build/eco/src/rtl/cmu_estimator.sv",
    "build/eco/src/rtl/cmu_hist_ram.sv",
    "build/eco/src/rtl/cmu_histogram.sv",
    "build/eco/src/rtl/cmu_ingest.sv",
    "build/eco/src/rtl/cmu_log.sv",
    "build/eco/src/rtl/cmu_log_ram.sv",
    "build/eco/src/rtl/cmu_mbist.sv",
    "build/eco/src/rtl/cmu_pacer.sv",
    "build/eco/src/rtl/cmu_part_bist.sv",
    "build/eco/src/rtl/cmu_part_regs.sv",
    "build/eco/src/rtl/cmu_partition.sv",
    "build/eco/src/rtl/cmu_port.sv",
    "build/eco/src/rtl/cmu_queue_ram.sv",
    "build/eco/src/rtl/cmu_rate_select.sv",
    "build/eco/src/rtl/cmu_reg_crossing.sv",
    "build/eco/src/rtl/cmu_reg_fabric.sv",
    "build/eco/src/rtl/cmu_report.sv",
    "build/eco/src/rtl/cmu_reset_sync.sv",
    "build/eco/src/rtl/cmu_ring_node.sv",
    "build/eco/src/rtl/cmu_source_table.sv",
    "build/eco/src/rtl/cmu_summary.sv",
    "build/eco/src/rtl/cmu_sync.sv",
    "build/eco/src/rtl/cmu_table_ram.sv",
    "build/eco/src/rtl/cmu_tap.sv",
    "build/eco/src/rtl/cmu_throttle_queue.sv",
    "build/eco/src/rtl/genil_cmu.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.709,
      "target_ns": 0.709
    },
    {
      "port": "clk_ring",
      "period_ns": 4.0,
      "target_ns": 4.0
    },
    {
      "port": "tck",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_ring_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "trst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "genil_cmu_tb",
    "files": [
      "build/eco/src/tb/cmu_model.sv",
      "build/eco/src/tb/genil_cmu_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=credit_latency",
      "+test=decision_latency",
      "+test=estimator",
      "+test=reports",
      "+test=throttle_full",
      "+test=hist_readout",
      "+test=regs",
      "+test=bist",
      "+test=bist_faults +ram_faults=2:read:5:17,13:write:100:40,25:stuck1:64:0,39:stuck0:255:63,40:stuck1:2047:38,42:stuck0:128:127,19:through:0:0,8:disturb:0:3,18:disturb:0:3,28:disturb:0:3,38:disturb:0:3",
      "+test=ring_resets,access_once",
      "+test=reset_traffic"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "build/eco/src/tb/cmu_model.sv",
  "macros": [
    "cmu_partition",
    "fakeregfile_128x64",
    "fakeram_256x64",
    "fakeram_256x128",
    "fakeram7_2048x39"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/kit.mk",
    "sdc": [
      "constraints/genil_cmu.sdc"
    ]
  },
  "goal": {
    "figure": "period_ns",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
