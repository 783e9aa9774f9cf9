{
  "top": "dowagiac_hdr",
  "files": [
    "rtl/hdr_sram_256x64.sv",
    "rtl/hdr_sram_256x128.sv",
    "rtl/hdr_clock_gate.sv",
    "rtl/hdr_stream_demux.sv",
    "rtl/hdr_sad_engine.sv",
    "rtl/hdr_motion_search.sv",
    "rtl/hdr_vector_filter.sv",
    "rtl/hdr_interpolator.sv",
    "rtl/hdr_merge.sv",
    "rtl/dowagiac_hdr.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "hdr_tb",
    "files": [
      "tb/scan_enable_check.sv",
      "tb/hdr_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=gaps +seed=1",
      "+test=levels +seed=2",
      "+test=reset_header",
      "+test=reset_frame",
      "+test=reset_traffic",
      "+test=sizes",
      "+test=edges",
      "+test=malformed+header_wait",
      "+test=extremes",
      "+test=large",
      "+test=pressure"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/hdr_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/dowagiac_hdr.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_block_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
