{
  "top": "sunshine_dfa",
  "files": [
    "rtl/sunshine_pkg.sv",
    "rtl/sunshine_sync.sv",
    "rtl/sunshine_clock_gate.sv",
    "rtl/sunshine_bank.sv",
    "rtl/sunshine_class_map.sv",
    "rtl/sunshine_byte_buffer.sv",
    "rtl/sunshine_match_buffer.sv",
    "rtl/sunshine_async_fifo.sv",
    "rtl/sunshine_reset_ctrl.sv",
    "rtl/sunshine_ingress.sv",
    "rtl/sunshine_egress.sv",
    "rtl/sunshine_find_first.sv",
    "rtl/sunshine_buffer_ctrl.sv",
    "rtl/sunshine_config.sv",
    "rtl/sunshine_segment_table.sv",
    "rtl/sunshine_record_queue.sv",
    "rtl/sunshine_reorder.sv",
    "rtl/sunshine_secded_decoder.sv",
    "rtl/sunshine_scheduler.sv",
    "rtl/sunshine_context_file.sv",
    "rtl/sunshine_lane.sv",
    "rtl/sunshine_address_crossbar.sv",
    "rtl/sunshine_bank_port.sv",
    "rtl/sunshine_return_crossbar.sv",
    "rtl/sunshine_walker.sv",
    "rtl/sunshine_dfa.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 1.111,
      "target_ns": 1.111
    },
    {
      "port": "clk_pkt",
      "period_ns": 1.25,
      "target_ns": 1.25
    }
  ],
  "reset": {
    "port": "rst_pkt_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_core_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "sunshine_dfa_tb",
    "files": [
      "tb/macros/fakeram7_2048x39.sv",
      "tb/macros/fakeram7_256x32.sv",
      "tb/macros/fakeregfile_128x64.sv",
      "tb/macros/fakeregfile_64x64.sv",
      "tb/sunshine_dfa_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=wake",
      "+test=boundary",
      "+test=storm",
      "+test=reset_core",
      "+test=reset_pkt",
      "+test=empty",
      "+test=unconfigured",
      "+test=config",
      "+test=ecc",
      "+test=accept_rate",
      "+test=review"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/sunshine_model.py",
  "macros": [
    "fakeram7_2048x39",
    "fakeram7_256x32",
    "fakeregfile_128x64",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/sunshine_dfa_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_bytes_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "GenPM, a Generalized Pattern Matching micro-engine"
    ]
  }
}
