{
  "top": "ttd_tile",
  "files": [
    "rtl/ttd_async_fifo.sv",
    "rtl/ttd_bin_sum.sv",
    "rtl/ttd_block_framing.sv",
    "rtl/ttd_calibration.sv",
    "rtl/ttd_cascade_add.sv",
    "rtl/ttd_cascade_delay.sv",
    "rtl/ttd_channel.sv",
    "rtl/ttd_clock_gate.sv",
    "rtl/ttd_clock_mux.sv",
    "rtl/ttd_clocking.sv",
    "rtl/ttd_cmul.sv",
    "rtl/ttd_config.sv",
    "rtl/ttd_cordic_stage.sv",
    "rtl/ttd_fft64.sv",
    "rtl/ttd_fft_stage.sv",
    "rtl/ttd_fft_twiddle16.sv",
    "rtl/ttd_fft_twiddle64.sv",
    "rtl/ttd_frame_reader.sv",
    "rtl/ttd_ifft64.sv",
    "rtl/ttd_output_buffer.sv",
    "rtl/ttd_overlap_buffer.sv",
    "rtl/ttd_packet_parser.sv",
    "rtl/ttd_pending_queue.sv",
    "rtl/ttd_reset_stage.sv",
    "rtl/ttd_reset_sync.sv",
    "rtl/ttd_rotator.sv",
    "rtl/ttd_sram_2p.sv",
    "rtl/ttd_sync.sv",
    "rtl/ttd_tag_queue.sv",
    "rtl/ttd_test_clock_mux.sv",
    "rtl/ttd_tile.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "pclk_w",
      "period_ns": 6.667,
      "target_ns": 6.667
    },
    {
      "port": "pclk_n",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "sclk",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "tck",
      "period_ns": null,
      "target_ns": 40.0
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
      "tb/ttd_tb_pkg.sv",
      "tests/bench/ttd_tile_tb_150.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=mode_n",
      "+test=switch",
      "+test=packets +seed=1",
      "+test=coef_collision +seed=2",
      "+test=reset_p +mode=n +seed=3",
      "+test=reset_s +mode=n +seed=4",
      "+test=reset_both +mode=w +seed=5",
      "+test=saturation +mode=n +seed=6"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/ttd_model.py",
  "macros": [
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "ttd_channel"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/ttd_tile.tcl",
    "sdc": [
      "constraints/ttd_tile_w.sdc"
    ]
  },
  "goal": {
    "figure": "period_ns",
    "claimed": 6.667
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
