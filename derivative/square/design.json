{
  "top": "tuloma_fft_square",
  "files": [
    "build/tuloma_fft_square/src/rtl/tuloma_icg.sv",
    "build/tuloma_fft_square/src/rtl/tuloma_sync.sv",
    "build/tuloma_fft_square/src/rtl/tuloma_reset_sync.sv",
    "build/tuloma_fft_square/src/rtl/tuloma_sram.sv",
    "build/tuloma_fft_square/src/rtl/tuloma_twiddle_rom.sv",
    "build/tuloma_fft_square/src/rtl/tuloma_butterfly.sv",
    "build/tuloma_fft_square/src/rtl/tuloma_cmul.sv",
    "build/tuloma_fft_square/src/rtl/tuloma_transpose.sv",
    "build/tuloma_fft_square/src/rtl/tuloma_sequencer.sv",
    "build/tuloma_fft_square/src/rtl/tuloma_bank_array.sv",
    "build/tuloma_fft_square/src/rtl/tuloma_engine.sv",
    "build/tuloma_fft_square/src/rtl/tuloma_desc_port.sv",
    "build/tuloma_fft_square/src/rtl/tuloma_queue.sv",
    "build/tuloma_fft_square/src/rtl/tuloma_scheduler.sv",
    "build/tuloma_fft_square/src/rtl/tuloma_fetch.sv",
    "build/tuloma_fft_square/src/rtl/tuloma_result.sv",
    "build/tuloma_fft_square/src/rtl/tuloma_timebase.sv",
    "build/tuloma_fft_square/src/rtl/tuloma_config.sv",
    "build/tuloma_fft_square/src/rtl/tuloma_revision.sv",
    "build/tuloma_fft_square/src/rtl/tuloma_ring_node.sv",
    "build/tuloma_fft_square/src/rtl/tuloma_fft.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.909,
      "target_ns": 0.909
    },
    {
      "port": "ring_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "tuloma_fft_tb",
    "files": [
      "build/tuloma_fft_square/src/tb/fakeram_256x128.v",
      "build/tuloma_fft_square/src/tb/tuloma_model_pkg.sv",
      "build/tuloma_fft_square/src/tb/tuloma_fft_tb.sv"
    ],
    "inc": [
      "build/tuloma_fft_square/src/tb"
    ],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=sizes +seed=2",
      "+test=suspend +seed=3",
      "+test=promote +seed=4",
      "+test=queue+queue_span +seed=5",
      "+test=ring+refused +seed=6",
      "+test=core_reset +seed=7",
      "+test=ring_reset +seed=8",
      "+test=both_reset +seed=9",
      "+test=promote +seed=10",
      "+test=test_mode +seed=11",
      "+test=queue_peak +seed=12"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/tuloma_fft_square/src/tb/tuloma_model_pkg.sv",
  "macros": [
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/tuloma_fft.func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
