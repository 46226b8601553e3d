{
  "top": "alterf_rce",
  "files": [
    "rtl/rce_pkg.sv",
    "rtl/lib/rce_sram_256x128.sv",
    "rtl/lib/rce_sram_256x64.sv",
    "rtl/lib/rce_sram_128x64.sv",
    "rtl/lib/rce_icg.sv",
    "rtl/lib/rce_clock_mux.sv",
    "rtl/lib/rce_sync.sv",
    "rtl/lib/rce_reset_sync.sv",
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
    "rtl/slice/rce_slice.sv",
    "rtl/top/rce_ahb_slave.sv",
    "rtl/top/rce_async_fifo.sv",
    "rtl/top/rce_clock_reset.sv",
    "rtl/top/rce_core_regs.sv",
    "rtl/top/rce_cpl_arbiter.sv",
    "rtl/top/rce_reg_handshake.sv",
    "rtl/top/rce_return_queue.sv",
    "rtl/top/rce_sequencer.sv",
    "rtl/top/rce_snoop_bcast.sv",
    "rtl/top/rce_swap_unit.sv",
    "rtl/top/rce_wo_arbiter.sv",
    "rtl/top/alterf_rce.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.909,
      "target_ns": 0.909
    },
    {
      "port": "fabric_clk",
      "period_ns": 2.0,
      "target_ns": 2.0
    },
    {
      "port": "scan_clk",
      "period_ns": null,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "fabric_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "alterf_rce_tb",
    "files": [
      "tb/rce_bench_pkg.sv",
      "tb/alterf_rce_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=worst2k",
      "+test=partial",
      "+test=idle",
      "+test=reset_core",
      "+test=reset_fabric",
      "+test=reset_both",
      "+test=aborts",
      "+test=stray",
      "+test=queues",
      "+test=ahb"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/rce_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64",
    "fakeram7_128x64",
    "rce_slice"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/alterf_rce.mk",
    "sdc": [
      "constraints/alterf_rce.func.sdc"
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
