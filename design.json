{
  "top": "goppingen_msd",
  "files": [
    "rtl/bitstream_reader.sv",
    "rtl/bypass_decoder.sv",
    "rtl/cabac_decoder.sv",
    "rtl/context_init_rom.sv",
    "rtl/context_store.sv",
    "rtl/engine.sv",
    "rtl/goppingen_msd.sv",
    "rtl/line_buffer.sv",
    "rtl/line_buffer_bank.sv",
    "rtl/line_buffer_client.sv",
    "rtl/neighbor_store.sv",
    "rtl/pipeline_register.sv",
    "rtl/prefetch_buffer.sv",
    "rtl/record_fifo.sv",
    "rtl/record_packer.sv",
    "rtl/reset_sync.sv",
    "rtl/round_robin_arbiter.sv",
    "rtl/row_control.sv",
    "rtl/skid_buffer.sv",
    "rtl/snapshot_bank.sv",
    "rtl/split_rules.sv",
    "rtl/sram_1p_64x28.sv",
    "rtl/sram_1r1w_128x64.sv",
    "rtl/sram_1r1w_64x64.sv",
    "rtl/state_link.sv",
    "rtl/stream_router.sv",
    "rtl/substream_fifo.sv",
    "rtl/syntax_sequencer.sv"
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
      "tb/bench_pkg.sv",
      "tb/stream_source.sv",
      "tb/south_neighbor.sv",
      "tb/record_checker.sv",
      "tb/goppingen_msd_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 10,
    "plusargs": [
      "+test=workload",
      "+test=backpressure +seed=3",
      "+test=reset +seed=5",
      "+test=slices",
      "+test=filters",
      "+test=handoff,far_return",
      "+test=bank_conflicts",
      "+test=slow_above,ahead_words",
      "+test=interleave",
      "+test=contexts",
      "+test=row_ends",
      "+test=ref_idx_cmax,record_fill,narrow_picture,mvd_escape,mvd_rate,edge_rate,skip_rate,edge_close,quad_above,quad_rate,quad_after_short,bypass_stall"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/generate.py",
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
