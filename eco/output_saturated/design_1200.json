{
  "top": "evansite_cfr",
  "files": [
    "build/eco/tree/rtl/cfr_sync.sv",
    "build/eco/tree/rtl/cfr_reset_sync.sv",
    "build/eco/tree/rtl/cfr_clock_gate.sv",
    "build/eco/tree/rtl/cfr_sram_256x32.sv",
    "build/eco/tree/rtl/cfr_sram_128x64.sv",
    "build/eco/tree/rtl/cfr_sram_2clk_128x64.sv",
    "build/eco/tree/rtl/cfr_async_fifo.sv",
    "build/eco/tree/rtl/cfr_ring_if.sv",
    "build/eco/tree/rtl/cfr_config.sv",
    "build/eco/tree/rtl/cfr_engine_bank.sv",
    "build/eco/tree/rtl/cfr_engine_group.sv",
    "build/eco/tree/rtl/cfr_engine_sequencer.sv",
    "build/eco/tree/rtl/cfr_engine_butterfly.sv",
    "build/eco/tree/rtl/cfr_engine_window.sv",
    "build/eco/tree/rtl/cfr_kernel_engine.sv",
    "build/eco/tree/rtl/cfr_peak_detect.sv",
    "build/eco/tree/rtl/cfr_allocator.sv",
    "build/eco/tree/rtl/cfr_pulse_gen.sv",
    "build/eco/tree/rtl/cfr_delay_line.sv",
    "build/eco/tree/rtl/cfr_output.sv",
    "build/eco/tree/rtl/evansite_cfr.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.833333,
      "target_ns": 0.833333
    },
    {
      "port": "ring_clk",
      "period_ns": 8.0,
      "target_ns": 8.0
    }
  ],
  "reset": {
    "port": "rst_n",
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
    "top": "evansite_cfr_tb",
    "files": [
      "build/eco/tree/tb/cfr_tb_pkg.sv",
      "build/eco/tree/tb/cfr_ring_host.sv",
      "build/eco/tree/tb/cfr_stimulus.sv",
      "build/eco/tree/tb/cfr_scoreboard.sv",
      "build/eco/tree/tb/evansite_cfr_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/eco/tree/tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=peaks",
      "+test=gain",
      "+test=ring",
      "+test=reset_core",
      "+test=reset_ring",
      "+test=reset_both",
      "+test=engine_states",
      "+test=engine_swap",
      "+test=engine_access",
      "+test=reset_tables",
      "+test=status_flags"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/eco/tree/model/cfr_model.py",
  "macros": [
    "fakeram7_256x32",
    "fakeram7_128x64",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/evansite_cfr_1200.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_samples_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
