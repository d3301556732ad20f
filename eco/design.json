{
  "top": "velvetleaf_lsc",
  "files": [
    "build/eco1/src/rtl/lsc_clock_gate.sv",
    "build/eco1/src/rtl/lsc_reset_sync.sv",
    "build/eco1/src/rtl/lsc_sram_2p.sv",
    "build/eco1/src/rtl/lsc_tap_in.sv",
    "build/eco1/src/rtl/lsc_packet_rx.sv",
    "build/eco1/src/rtl/lsc_frame_params.sv",
    "build/eco1/src/rtl/lsc_linebuf_wr.sv",
    "build/eco1/src/rtl/lsc_linebuf_rd.sv",
    "build/eco1/src/rtl/lsc_window.sv",
    "build/eco1/src/rtl/lsc_demosaic.sv",
    "build/eco1/src/rtl/lsc_white_balance.sv",
    "build/eco1/src/rtl/lsc_tone_curve.sv",
    "build/eco1/src/rtl/lsc_compare.sv",
    "build/eco1/src/rtl/lsc_tile_accum.sv",
    "build/eco1/src/rtl/lsc_fault_ctrl.sv",
    "build/eco1/src/rtl/lsc_report.sv",
    "build/eco1/src/rtl/velvetleaf_lsc.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.978,
      "target_ns": 8.978
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "velvetleaf_lsc_tb",
    "files": [
      "build/eco1/src/tb/lsc_tb_pkg.sv",
      "build/eco1/src/tb/lsc_tb_main_pipe.sv",
      "build/eco1/src/tb/lsc_tb_scoreboard.sv",
      "build/eco1/src/tb/velvetleaf_lsc_tb.sv"
    ],
    "inc": [],
    "data": [
      "eco/vectors"
    ],
    "defines": [
      "TILES_PER_ROW=24"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=clean,columns",
      "+test=stalls +seed=1",
      "+test=stalls +seed=2",
      "+test=config,rows",
      "+test=errors,frame_bits",
      "+test=lead",
      "+test=hblank",
      "+test=borders,geometry",
      "+test=reset,test_mode",
      "+test=backpressure,fifo_collision,frame_drops",
      "+test=workload",
      "+test=model"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "build/eco1/src/model/lsc_model.py",
  "macros": [
    "RM_IHPSG13_2P_1024x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_line_cycles",
    "claimed": 960
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
