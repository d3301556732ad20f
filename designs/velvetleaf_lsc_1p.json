{
  "top": "velvetleaf_lsc",
  "files": [
    "rtl/lsc_clock_gate.sv",
    "rtl/lsc_reset_sync.sv",
    "rtl/lsc_sram_1p.sv",
    "rtl/lsc_pair_writer.sv",
    "rtl/lsc_tap_in.sv",
    "rtl/lsc_packet_rx.sv",
    "rtl/lsc_frame_params.sv",
    "rtl/lsc_linebuf_wr.sv",
    "rtl/lsc_linebuf_rd.sv",
    "rtl/lsc_window.sv",
    "rtl/lsc_demosaic.sv",
    "rtl/lsc_white_balance.sv",
    "rtl/lsc_tone_curve.sv",
    "rtl/lsc_compare.sv",
    "rtl/lsc_tile_accum.sv",
    "rtl/lsc_fault_ctrl.sv",
    "rtl/lsc_report.sv",
    "rtl/velvetleaf_lsc_1p.sv"
  ],
  "inc": [],
  "clocks": [{"port": "clk", "period_ns": 8.978, "target_ns": 8.978}],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "bench": {
    "top": "velvetleaf_lsc_tb",
    "files": ["tb/lsc_tb_pkg.sv", "tb/lsc_tb_main_pipe.sv", "tb/lsc_tb_scoreboard.sv",
              "tb/velvetleaf_lsc_tb.sv"],
    "inc": [],
    "data": ["tests/cases/vectors"],
    "defines": ["TILES_PER_ROW=24"],
    "seconds": 40,
    "plusargs": ["+test=clean,columns", "+test=stalls +seed=1", "+test=stalls +seed=2",
                 "+test=config,rows", "+test=errors,frame_bits", "+test=lead", "+test=hblank",
                 "+test=borders,geometry", "+test=reset,test_mode",
                 "+test=backpressure,fifo_collision,frame_drops", "+test=workload", "+test=model"]
  },
  "spec": "doc/plan.rst",
  "model": "model/lsc_model.py",
  "macros": ["RM_IHPSG13_1P_512x64_c2_bm_bist"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/config_1p.mk", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": "bench_line_cycles", "claimed": 960},
  "lineage": {"kind": "own", "documents": []}
}
