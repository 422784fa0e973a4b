{
  "top": "evansite_cfr",
  "files": [
    "rtl/cfr_sync.sv",
    "rtl/cfr_reset_sync.sv",
    "rtl/cfr_clock_gate.sv",
    "rtl/cfr_sram_256x32.sv",
    "rtl/cfr_sram_256x34.sv",
    "rtl/cfr_parity_check.sv",
    "rtl/cfr_sram_128x64.sv",
    "rtl/cfr_sram_2clk_128x64.sv",
    "rtl/cfr_async_fifo.sv",
    "rtl/cfr_ring_if.sv",
    "rtl/cfr_config.sv",
    "rtl/cfr_engine_bank.sv",
    "rtl/cfr_engine_group.sv",
    "rtl/cfr_engine_sequencer.sv",
    "rtl/cfr_engine_butterfly.sv",
    "rtl/cfr_engine_window.sv",
    "rtl/cfr_kernel_engine.sv",
    "rtl/cfr_peak_detect.sv",
    "rtl/cfr_allocator.sv",
    "rtl/cfr_pulse_gen.sv",
    "rtl/cfr_delay_line.sv",
    "rtl/cfr_output.sv",
    "rtl/evansite_cfr.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.941176,
      "target_ns": 0.941176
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
      "tb/cfr_tb_pkg.sv",
      "tb/cfr_ring_host.sv",
      "tb/cfr_stimulus.sv",
      "tb/cfr_scoreboard.sv",
      "tb/evansite_cfr_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=peaks",
      "+test=gain",
      "+test=ring",
      "+test=reset_core",
      "+test=reset_ring_both",
      "+test=engine_states_access",
      "+test=engine_swap",
      "+test=reset_tables",
      "+test=status_flags",
      "+test=parity",
      "+test=parity_engine"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/cfr_model.py",
  "macros": [
    "fakeram7_256x32",
    "fakeram7_256x34",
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
