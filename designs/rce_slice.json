{
  "top": "rce_slice",
  "files": [
    "rtl/rce_pkg.sv",
    "rtl/lib/rce_sram_256x128.sv",
    "rtl/lib/rce_sram_256x64.sv",
    "rtl/lib/rce_sram_128x64.sv",
    "rtl/slice/rce_bd_encoder.sv",
    "rtl/slice/rce_encode_path.sv",
    "rtl/slice/rce_line_buffer.sv",
    "rtl/slice/rce_packer.sv",
    "rtl/slice/rce_pattern_codec.sv",
    "rtl/slice/rce_readin.sv",
    "rtl/slice/rce_remap.sv",
    "rtl/slice/rce_ring.sv",
    "rtl/slice/rce_sector_gather.sv",
    "rtl/slice/rce_size_select.sv",
    "rtl/slice/rce_tracker.sv",
    "rtl/slice/rce_writeout.sv",
    "rtl/slice/rce_slice.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.909,
      "target_ns": 0.909
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "rce_slice_tb",
    "files": [
      "tb/rce_bench_pkg.sv",
      "tb/rce_slice_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 20,
    "plusargs": [
      "+test=lines",
      "+test=pages",
      "+test=abort"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/rce_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64",
    "fakeram7_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/rce_slice.mk",
    "sdc": [
      "constraints/rce_slice.func.sdc"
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
