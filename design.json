{
  "top": "pointer_agc",
  "files": [
    "rtl/agc_sine_tables_pkg.sv",
    "rtl/agc_sync.sv",
    "rtl/agc_reset_sync.sv",
    "rtl/agc_clock_gate.sv",
    "rtl/agc_ram_2p.sv",
    "rtl/agc_sine_gen.sv",
    "rtl/agc_square.sv",
    "rtl/agc_input_stage.sv",
    "rtl/agc_wideband.sv",
    "rtl/agc_nco.sv",
    "rtl/agc_mixer.sv",
    "rtl/agc_cic.sv",
    "rtl/agc_power_integrator.sv",
    "rtl/agc_channel.sv",
    "rtl/agc_histogram.sv",
    "rtl/agc_fft_capture.sv",
    "rtl/agc_fft_address.sv",
    "rtl/agc_fft_butterfly.sv",
    "rtl/agc_fft_power.sv",
    "rtl/agc_fft.sv",
    "rtl/agc_averager.sv",
    "rtl/agc_dwell_schedule.sv",
    "rtl/agc_divider.sv",
    "rtl/agc_blocker_search.sv",
    "rtl/agc_report_builder.sv",
    "rtl/agc_decision.sv",
    "rtl/agc_reg_port.sv",
    "rtl/agc_reg_file.sv",
    "rtl/agc_report_fifo.sv",
    "rtl/agc_bist.sv",
    "rtl/pointer_agc.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_smp",
      "period_ns": 8.138,
      "target_ns": 8.138
    },
    {
      "port": "clk_cfg",
      "period_ns": 25.0,
      "target_ns": 25.0
    }
  ],
  "reset": {
    "port": "rst_smp_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_cfg_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "pointer_agc_tb",
    "files": [
      "tb/pointer_agc_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=gain_steps+write_at_start",
      "+test=dwell_n1+first_bin_blocker",
      "+test=dwell_n16",
      "+test=burst+crest_saturation",
      "+test=end_clip",
      "+test=split_frame",
      "+test=gaps",
      "+test=backpressure",
      "+test=smp_reset",
      "+test=handshake",
      "+test=bist"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/agc_model.py",
  "macros": [
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "RM_IHPSG13_2P_512x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/pointer_agc_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_fft_frame_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}