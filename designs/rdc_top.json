{
  "top": "rdc_top",
  "files": [
    "rtl/rdc_pkg.sv",
    "rtl/slice/rdc_slice_pkg.sv",
    "rtl/lib/rdc_clock_gate.sv",
    "rtl/lib/rdc_credit_buffer.sv",
    "rtl/lib/rdc_credit_counter.sv",
    "rtl/lib/rdc_regfile_128x64.sv",
    "rtl/lib/rdc_reset_sync.sv",
    "rtl/lib/rdc_sram_256x128.sv",
    "rtl/lib/rdc_sram_64x256.sv",
    "rtl/lib/rdc_sync.sv",
    "rtl/slice/rdc_descriptor_cache.sv",
    "rtl/slice/rdc_event_arbiter.sv",
    "rtl/slice/rdc_find_first.sv",
    "rtl/slice/rdc_select_first.sv",
    "rtl/slice/rdc_line_table.sv",
    "rtl/slice/rdc_parking_table.sv",
    "rtl/slice/rdc_queue_state_table.sv",
    "rtl/slice/rdc_queue_update.sv",
    "rtl/slice/rdc_refill_request.sv",
    "rtl/slice/rdc_refill_size.sv",
    "rtl/slice/rdc_reorder_buffer.sv",
    "rtl/slice/rdc_response_output.sv",
    "rtl/slice/rdc_slice.sv",
    "rtl/top/rdc_apb_registers.sv",
    "rtl/top/rdc_completion_distribution.sv",
    "rtl/top/rdc_core_control.sv",
    "rtl/top/rdc_doorbell_routing.sv",
    "rtl/top/rdc_gated_register.sv",
    "rtl/top/rdc_queue_join.sv",
    "rtl/top/rdc_queue_split.sv",
    "rtl/top/rdc_request_arbiter.sv",
    "rtl/top/rdc_request_queue.sv",
    "rtl/top/rdc_request_steering.sv",
    "rtl/top/rdc_response_arbiter.sv",
    "rtl/top/rdc_round_robin.sv",
    "rtl/top/rdc_statistics.sv",
    "rtl/top/rdc_tag_pool.sv",
    "rtl/top/rdc_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.952,
      "target_ns": 0.952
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
    "sync": false
  },
  "more_resets": [
    {
      "port": "apb_presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "rdc_tb",
    "files": [
      "tb/rdc_tb_pkg.sv",
      "tb/rdc_apb_master.sv",
      "tb/rdc_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=workload_thresh1",
      "+test=hit_latency",
      "+test=line_eviction",
      "+test=credits",
      "+test=tag_pool",
      "+test=parking",
      "+test=core_reset",
      "+test=apb_reset",
      "+test=reset_sweep",
      "+test=macro_models",
      "+test=random"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "tb/rdc_reference_model.svh",
  "macros": [
    "fakeram_256x128",
    "fakeregfile_128x64",
    "fakeram7_64x256",
    "rdc_slice"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/rdc_top/config.mk",
    "sdc": [
      "sdc/rdc_top.sdc"
    ]
  },
  "goal": {
    "figure": "area",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
