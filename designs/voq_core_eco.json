{
  "top": "voq_core",
  "files": [
    "build/voq_core_eco/source/rtl/voq_pkg.sv",
    "build/voq_core_eco/source/rtl/voq_bank_controller.sv",
    "build/voq_core_eco/source/rtl/voq_clock_gate.sv",
    "build/voq_core_eco/source/rtl/voq_core.sv",
    "build/voq_core_eco/source/rtl/voq_core_regs.sv",
    "build/voq_core_eco/source/rtl/voq_dequeue_select.sv",
    "build/voq_core_eco/source/rtl/voq_event_buffer.sv",
    "build/voq_core_eco/source/rtl/voq_first_set.sv",
    "build/voq_core_eco/source/rtl/voq_merge_fifo.sv",
    "build/voq_core_eco/source/rtl/voq_merged_arbiter.sv",
    "build/voq_core_eco/source/rtl/voq_out_queue.sv",
    "build/voq_core_eco/source/rtl/voq_queue_bitmap.sv",
    "build/voq_core_eco/source/rtl/voq_request_gen.sv",
    "build/voq_core_eco/source/rtl/voq_request_merge.sv",
    "build/voq_core_eco/source/rtl/voq_reset_sync.sv",
    "build/voq_core_eco/source/rtl/voq_ring_node.sv",
    "build/voq_core_eco/source/rtl/voq_rr_arbiter.sv",
    "build/voq_core_eco/source/rtl/voq_secded_decode.sv",
    "build/voq_core_eco/source/rtl/voq_secded_encode.sv",
    "build/voq_core_eco/source/rtl/voq_shaper.sv",
    "build/voq_core_eco/source/rtl/voq_slice.sv",
    "build/voq_core_eco/source/rtl/voq_slice_regs.sv",
    "build/voq_core_eco/source/rtl/voq_source_queue.sv",
    "build/voq_core_eco/source/rtl/voq_spine_station.sv",
    "build/voq_core_eco/source/rtl/voq_sram_2p.sv",
    "build/voq_core_eco/source/rtl/voq_sync.sv",
    "build/voq_core_eco/source/rtl/voq_west_input.sv"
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
      "build/voq_core_eco/source/tb/voq_ref_model.sv",
      "build/voq_core_eco/source/tb/voq_tb.sv"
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
  "model": "build/voq_core_eco/source/tb/voq_ref_model.sv",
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
