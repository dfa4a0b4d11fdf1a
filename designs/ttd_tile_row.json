{
  "top": "ttd_tile",
  "files": [
    "build/ttd_tile_row/src/rtl/ttd_async_fifo.sv",
    "build/ttd_tile_row/src/rtl/ttd_bin_sum.sv",
    "build/ttd_tile_row/src/rtl/ttd_block_framing.sv",
    "build/ttd_tile_row/src/rtl/ttd_calibration.sv",
    "build/ttd_tile_row/src/rtl/ttd_cascade_add.sv",
    "build/ttd_tile_row/src/rtl/ttd_cascade_delay.sv",
    "build/ttd_tile_row/src/rtl/ttd_channel.sv",
    "build/ttd_tile_row/src/rtl/ttd_clock_gate.sv",
    "build/ttd_tile_row/src/rtl/ttd_clock_mux.sv",
    "build/ttd_tile_row/src/rtl/ttd_clocking.sv",
    "build/ttd_tile_row/src/rtl/ttd_cmul.sv",
    "build/ttd_tile_row/src/rtl/ttd_config.sv",
    "build/ttd_tile_row/src/rtl/ttd_cordic_stage.sv",
    "build/ttd_tile_row/src/rtl/ttd_fft64.sv",
    "build/ttd_tile_row/src/rtl/ttd_fft_stage.sv",
    "build/ttd_tile_row/src/rtl/ttd_fft_twiddle16.sv",
    "build/ttd_tile_row/src/rtl/ttd_fft_twiddle64.sv",
    "build/ttd_tile_row/src/rtl/ttd_frame_reader.sv",
    "build/ttd_tile_row/src/rtl/ttd_ifft64.sv",
    "build/ttd_tile_row/src/rtl/ttd_output_buffer.sv",
    "build/ttd_tile_row/src/rtl/ttd_overlap_buffer.sv",
    "build/ttd_tile_row/src/rtl/ttd_packet_parser.sv",
    "build/ttd_tile_row/src/rtl/ttd_pending_queue.sv",
    "build/ttd_tile_row/src/rtl/ttd_reset_stage.sv",
    "build/ttd_tile_row/src/rtl/ttd_reset_sync.sv",
    "build/ttd_tile_row/src/rtl/ttd_rotator.sv",
    "build/ttd_tile_row/src/rtl/ttd_sram_2p.sv",
    "build/ttd_tile_row/src/rtl/ttd_sync.sv",
    "build/ttd_tile_row/src/rtl/ttd_tag_queue.sv",
    "build/ttd_tile_row/src/rtl/ttd_test_clock_mux.sv",
    "build/ttd_tile_row/src/rtl/ttd_tile.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "pclk_w",
      "period_ns": 7.5,
      "target_ns": 7.5
    },
    {
      "port": "pclk_n",
      "period_ns": 11.25,
      "target_ns": 11.25
    },
    {
      "port": "sclk",
      "period_ns": 11.25,
      "target_ns": 11.25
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
      "tb/ttd_tile_tb.sv"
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
    "claimed": 7.5
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
