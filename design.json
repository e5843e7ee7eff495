{
  "top": "fpe",
  "files": [
    "rtl/fpe_pkg.sv",
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "rtl/clock_gate.sv",
    "rtl/regfile_64x64.sv",
    "rtl/bank_256x128.sv",
    "rtl/addr_gen.sv",
    "rtl/bank_array.sv",
    "rtl/bank_slice.sv",
    "rtl/bank_write_queue.sv",
    "rtl/block_scale.sv",
    "rtl/cdc_fifo.sv",
    "rtl/chirp_cordic_stage.sv",
    "rtl/chirp_gen.sv",
    "rtl/chirp_mul.sv",
    "rtl/chirp_prefix_adder.sv",
    "rtl/chirp_product.sv",
    "rtl/chirp_round.sv",
    "rtl/fft128.sv",
    "rtl/fft_bf2i.sv",
    "rtl/fft_bf2ii.sv",
    "rtl/fft_delay_line.sv",
    "rtl/fft_twiddle_mul.sv",
    "rtl/fft_twiddle_rom_128.sv",
    "rtl/fft_twiddle_rom_32.sv",
    "rtl/fft_twiddle_w8.sv",
    "rtl/packet_parser.sv",
    "rtl/scale_mag_est.sv",
    "rtl/scale_sum_ring.sv",
    "rtl/seq_delay.sv",
    "rtl/seq_drain.sv",
    "rtl/sequencer.sv",
    "rtl/stream_rx.sv",
    "rtl/stream_tx.sv",
    "rtl/fpe.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "stream_clk",
      "period_ns": 2.5,
      "target_ns": 2.5
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "stream_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "fpe_tb",
    "files": [
      "tb/fpe_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+case=workload",
      "+case=single",
      "+case=gap",
      "+case=config_change",
      "+case=stalls +seed=1 +src_stall=20 +sink_stall=30 +sink_hold=4000 +sink_hold_at=2000",
      "+case=stalls +seed=2 +src_stall=60 +sink_stall=10 +stream_phase_ps=1130",
      "+case=reset_core_input",
      "+case=reset_core_drain",
      "+case=reset_stream",
      "+case=packets",
      "+case=snr_corner",
      "+case=store_shift"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/fpe_model/__init__.py",
  "macros": [
    "fakeram_256x128",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "frame_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}