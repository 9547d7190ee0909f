{
  "top": "voq_core",
  "files": [
    "rtl/voq_pkg.sv",
    "rtl/voq_bank_controller.sv",
    "rtl/voq_clock_gate.sv",
    "rtl/voq_core.sv",
    "rtl/voq_core_regs.sv",
    "rtl/voq_dequeue_select.sv",
    "rtl/voq_event_buffer.sv",
    "rtl/voq_first_set.sv",
    "rtl/voq_merge_fifo.sv",
    "rtl/voq_merged_arbiter.sv",
    "rtl/voq_out_queue.sv",
    "rtl/voq_queue_bitmap.sv",
    "rtl/voq_request_gen.sv",
    "rtl/voq_request_merge.sv",
    "rtl/voq_reset_sync.sv",
    "rtl/voq_ring_node.sv",
    "rtl/voq_rr_arbiter.sv",
    "rtl/voq_secded_decode.sv",
    "rtl/voq_secded_encode.sv",
    "rtl/voq_shaper.sv",
    "rtl/voq_slice.sv",
    "rtl/voq_slice_regs.sv",
    "rtl/voq_source_queue.sv",
    "rtl/voq_spine_station.sv",
    "rtl/voq_sram_2p.sv",
    "rtl/voq_sync.sv",
    "rtl/voq_west_input.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    },
    {
      "port": "ring_clk",
      "period_ns": 4.0,
      "target_ns": 4.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "voq_tb",
    "files": [
      "tb/voq_ref_model.sv",
      "tb/voq_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=loop",
      "+test=hazards",
      "+test=backpressure",
      "+test=shaping",
      "+test=shaping_ports",
      "+test=grant_flood",
      "+test=errors +priority",
      "+test=core_reset",
      "+test=ring_reset",
      "+test=random +seed=1"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "tb/voq_ref_model.sv",
  "macros": [
    "fakeregfile_128x64",
    "voq_slice"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/voq_core.func.sdc"
    ]
  },
  "goal": {
    "figure": "dequeue_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
