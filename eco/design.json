{
  "top": "goppingen_msd",
  "files": [
    "build/bcw/src/rtl/bitstream_reader.sv",
    "build/bcw/src/rtl/bypass_decoder.sv",
    "build/bcw/src/rtl/cabac_decoder.sv",
    "build/bcw/src/rtl/context_init_rom.sv",
    "build/bcw/src/rtl/context_store.sv",
    "build/bcw/src/rtl/engine.sv",
    "build/bcw/src/rtl/goppingen_msd.sv",
    "build/bcw/src/rtl/line_buffer.sv",
    "build/bcw/src/rtl/line_buffer_bank.sv",
    "build/bcw/src/rtl/line_buffer_client.sv",
    "build/bcw/src/rtl/neighbor_store.sv",
    "build/bcw/src/rtl/pipeline_register.sv",
    "build/bcw/src/rtl/prefetch_buffer.sv",
    "build/bcw/src/rtl/record_fifo.sv",
    "build/bcw/src/rtl/record_packer.sv",
    "build/bcw/src/rtl/reset_sync.sv",
    "build/bcw/src/rtl/round_robin_arbiter.sv",
    "build/bcw/src/rtl/row_control.sv",
    "build/bcw/src/rtl/skid_buffer.sv",
    "build/bcw/src/rtl/snapshot_bank.sv",
    "build/bcw/src/rtl/split_rules.sv",
    "build/bcw/src/rtl/sram_1p_64x28.sv",
    "build/bcw/src/rtl/sram_1r1w_128x64.sv",
    "build/bcw/src/rtl/sram_1r1w_64x64.sv",
    "build/bcw/src/rtl/state_link.sv",
    "build/bcw/src/rtl/stream_router.sv",
    "build/bcw/src/rtl/substream_fifo.sv",
    "build/bcw/src/rtl/syntax_sequencer.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.1111,
      "target_ns": 1.1111
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "goppingen_msd_tb",
    "files": [
      "build/bcw/src/tb/bench_pkg.sv",
      "build/bcw/src/tb/stream_source.sv",
      "build/bcw/src/tb/south_neighbor.sv",
      "build/bcw/src/tb/record_checker.sv",
      "build/bcw/src/tb/goppingen_msd_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/bcw/src/tests/cases"
    ],
    "seconds": 10,
    "plusargs": [
      "+test=workload +cases=build/bcw/src/tests/cases",
      "+test=backpressure +seed=3 +cases=build/bcw/src/tests/cases",
      "+test=reset +seed=5 +cases=build/bcw/src/tests/cases",
      "+test=slices +cases=build/bcw/src/tests/cases",
      "+test=filters +cases=build/bcw/src/tests/cases",
      "+test=handoff +cases=build/bcw/src/tests/cases",
      "+test=bank_conflicts +cases=build/bcw/src/tests/cases",
      "+test=slow_above +cases=build/bcw/src/tests/cases",
      "+test=interleave +cases=build/bcw/src/tests/cases",
      "+test=contexts +cases=build/bcw/src/tests/cases",
      "+test=row_ends +cases=build/bcw/src/tests/cases",
      "+test=far_return +cases=build/bcw/src/tests/cases"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "build/bcw/src/model/generate.py",
  "macros": [
    "fakeregfile_128x64",
    "fakeregfile_64x64",
    "fakeram7_64x28"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.tcl",
    "sdc": [
      "constraints/func.sdc",
      "constraints/shift.sdc"
    ]
  },
  "goal": {
    "figure": "bench_bin_rate_ratio",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
