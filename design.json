{
  "top": "ultx",
  "files": [
    "rtl/ultx_pkg.sv",
    "rtl/ultx_sync.sv",
    "rtl/ultx_reset_sync.sv",
    "rtl/ultx_clock_gate.sv",
    "rtl/ultx_sram_256x128.sv",
    "rtl/ultx_sram_256x64.sv",
    "rtl/ultx_twiddle_multiplier.sv",
    "rtl/ultx_pe.sv",
    "rtl/ultx_agu.sv",
    "rtl/ultx_transform.sv",
    "rtl/ultx_seq.sv",
    "rtl/ultx_index_map.sv",
    "rtl/ultx_qam_in.sv",
    "rtl/ultx_zc.sv",
    "rtl/ultx_remap.sv",
    "rtl/ultx_out.sv",
    "rtl/ultx_csr_bridge.sv",
    "rtl/ultx_csr.sv",
    "rtl/ultx.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.904,
      "target_ns": 0.904
    },
    {
      "port": "reg_clk",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "reg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "ultx_tb",
    "files": [
      "tb/ultx_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 90,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=throttle",
      "+test=qam_length",
      "+test=ta",
      "+test=ta_low",
      "+test=slots",
      "+test=dmrs_short",
      "+test=sizes",
      "+test=rotator",
      "+test=errors",
      "+test=reset"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/ultx_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "flow/sdc/ultx_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_symbol_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "A Generator of Memory-Based, Runtime-Reconfigurable 2^N 3^M 5^K FFT Engines (Wang, Bachrach, Nikolic)"
    ]
  }
}
