{
  "top": "hiu",
  "files": [
    "build/eco2/src/rtl/hiu_pkg.sv",
    "build/eco2/src/rtl/hiu_sync.sv",
    "build/eco2/src/rtl/hiu_clock_gate.sv",
    "build/eco2/src/rtl/hiu_clock_mux.sv",
    "build/eco2/src/rtl/hiu_sram_128x64.sv",
    "build/eco2/src/rtl/hiu_range_check.sv",
    "build/eco2/src/rtl/hiu_ingress.sv",
    "build/eco2/src/rtl/hiu_tracker.sv",
    "build/eco2/src/rtl/hiu_containment.sv",
    "build/eco2/src/rtl/hiu_header_queue.sv",
    "build/eco2/src/rtl/hiu_write_buffer.sv",
    "build/eco2/src/rtl/hiu_mem_issue.sv",
    "build/eco2/src/rtl/hiu_completion_cross.sv",
    "build/eco2/src/rtl/hiu_merger.sv",
    "build/eco2/src/rtl/hiu_regs.sv",
    "build/eco2/src/rtl/hiu.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "clk_mem",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "pclk",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "scan_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "rst_mem_n",
      "active": "low",
      "sync": true
    },
    {
      "port": "apb_presetn",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "hiu_tb",
    "files": [
      "build/eco2/src/tb/hiu_tb_pkg.sv",
      "build/eco2/src/tb/hiu_ref_model.sv",
      "build/eco2/src/tb/hiu_tb.sv"
    ],
    "inc": [
      "build/eco2/src/tb"
    ],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=isolate_viral",
      "+test=isolate_poison",
      "+test=isolate_memory",
      "+test=isolate_pair",
      "+test=ranges",
      "+test=reset_core",
      "+test=reset_mem",
      "+test=reset_apb",
      "+test=registers",
      "+test=backpressure",
      "+test=flow"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "build/eco2/src/tb/hiu_ref_model.sv",
  "macros": [
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/hiu_func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
