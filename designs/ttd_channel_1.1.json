{
  "top": "ttd_channel",
  "files": [
    "build/eco/src/rtl/ttd_calibration.sv",
    "build/eco/src/rtl/ttd_channel.sv",
    "build/eco/src/rtl/ttd_clock_gate.sv",
    "build/eco/src/rtl/ttd_cmul.sv",
    "build/eco/src/rtl/ttd_cordic_stage.sv",
    "build/eco/src/rtl/ttd_fft64.sv",
    "build/eco/src/rtl/ttd_fft_stage.sv",
    "build/eco/src/rtl/ttd_fft_twiddle16.sv",
    "build/eco/src/rtl/ttd_fft_twiddle64.sv",
    "build/eco/src/rtl/ttd_frame_reader.sv",
    "build/eco/src/rtl/ttd_overlap_buffer.sv",
    "build/eco/src/rtl/ttd_pending_queue.sv",
    "build/eco/src/rtl/ttd_rotator.sv",
    "build/eco/src/rtl/ttd_sram_2p.sv",
    "build/eco/src/rtl/ttd_tag_queue.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "pclk",
      "period_ns": 7.5,
      "target_ns": 7.5
    },
    {
      "port": "sclk",
      "period_ns": 11.25,
      "target_ns": 11.25
    }
  ],
  "reset": {
    "port": "prst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "srst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "ttd_tile_tb",
    "files": [
      "build/eco/src/rtl/ttd_async_fifo.sv",
      "build/eco/src/rtl/ttd_bin_sum.sv",
      "build/eco/src/rtl/ttd_block_framing.sv",
      "build/eco/src/rtl/ttd_cascade_add.sv",
      "build/eco/src/rtl/ttd_cascade_delay.sv",
      "build/eco/src/rtl/ttd_clock_mux.sv",
      "build/eco/src/rtl/ttd_clocking.sv",
      "build/eco/src/rtl/ttd_config.sv",
      "build/eco/src/rtl/ttd_ifft64.sv",
      "build/eco/src/rtl/ttd_output_buffer.sv",
      "build/eco/src/rtl/ttd_packet_parser.sv",
      "build/eco/src/rtl/ttd_reset_sync.sv",
      "build/eco/src/rtl/ttd_sync.sv",
      "build/eco/src/rtl/ttd_test_clock_mux.sv",
      "build/eco/src/rtl/ttd_tile.sv",
      "build/eco/src/tb/ttd_tb_pkg.sv",
      "build/eco/src/tb/ttd_tile_tb.sv"
    ],
    "inc": [
      "build/eco/src/tb"
    ],
    "data": [
      "build/eco/src/tests/cases"
    ],
    "seconds": 40,
    "instance": "dut.u_channel0",
    "plusargs": [
      "+test=workload +cases=build/eco/src/tests/cases",
      "+test=mode_n +cases=build/eco/src/tests/cases",
      "+test=switch +cases=build/eco/src/tests/cases",
      "+test=packets +seed=1 +cases=build/eco/src/tests/cases",
      "+test=coef_collision +seed=2 +cases=build/eco/src/tests/cases",
      "+test=reset_p +mode=n +seed=3 +cases=build/eco/src/tests/cases",
      "+test=reset_s +mode=n +seed=4 +cases=build/eco/src/tests/cases",
      "+test=reset_both +mode=w +seed=5 +cases=build/eco/src/tests/cases",
      "+test=saturation +mode=n +seed=6 +cases=build/eco/src/tests/cases"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "build/eco/src/model/ttd_model.py",
  "macros": [
    "RM_IHPSG13_2P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/ttd_channel.tcl",
    "sdc": [
      "constraints/ttd_channel_w.sdc"
    ]
  },
  "goal": {
    "figure": "period_ns",
    "claimed": 7.5
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
