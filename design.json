{
  "top": "msf_top",
  "files": [
    "rtl/msf_pkg.sv",
    "rtl/msf_sync.sv",
    "rtl/msf_reset_sync.sv",
    "rtl/msf_clock_gate.sv",
    "rtl/msf_bank_ram.sv",
    "rtl/msf_flow_ram.sv",
    "rtl/msf_ingress_port.sv",
    "rtl/msf_ingress.sv",
    "rtl/msf_merge_queue.sv",
    "rtl/msf_merge_decide.sv",
    "rtl/msf_merge_writeback.sv",
    "rtl/msf_merge.sv",
    "rtl/msf_buffer_alloc.sv",
    "rtl/msf_buffer.sv",
    "rtl/msf_queue.sv",
    "rtl/msf_cell_mgr_alloc.sv",
    "rtl/msf_cell_mgr_release.sv",
    "rtl/msf_cell_mgr.sv",
    "rtl/msf_switch_stream.sv",
    "rtl/msf_switch_sched.sv",
    "rtl/msf_switch.sv",
    "rtl/msf_egress.sv",
    "rtl/msf_apb.sv",
    "rtl/msf_csr_counters.sv",
    "rtl/msf_csr.sv",
    "rtl/msf_top.sv"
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
    "top": "msf_tb",
    "files": [
      "model/msf_ref_pkg.sv",
      "tb/msf_tb_pkg.sv",
      "tb/msf_tb_source.sv",
      "tb/msf_tb_sink.sv",
      "tb/msf_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=patterns",
      "+test=multicast",
      "+test=merge",
      "+test=switching",
      "+test=errors",
      "+test=apb",
      "+test=core_reset",
      "+test=apb_reset",
      "+test=resets",
      "+test=share"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/msf_ref_pkg.sv",
  "macros": [
    "fakeram_256x128",
    "fakeram7_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_throughput_gbps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}