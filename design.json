{
  "top": "mpd_top",
  "files": [
    "rtl/mpd_pkg.sv",
    "rtl/mpd_clock_gate.sv",
    "rtl/mpd_combiner.sv",
    "rtl/mpd_config.sv",
    "rtl/mpd_cordic.sv",
    "rtl/mpd_detect.sv",
    "rtl/mpd_detect_column.sv",
    "rtl/mpd_frame_ctrl.sv",
    "rtl/mpd_metric.sv",
    "rtl/mpd_replay.sv",
    "rtl/mpd_replay_fifo.sv",
    "rtl/mpd_replay_queue.sv",
    "rtl/mpd_replay_relay.sv",
    "rtl/mpd_replay_skid.sv",
    "rtl/mpd_reset_ctrl.sv",
    "rtl/mpd_reset_sync.sv",
    "rtl/mpd_sequencer.sv",
    "rtl/mpd_slice.sv",
    "rtl/mpd_slice_history.sv",
    "rtl/mpd_slice_ingress.sv",
    "rtl/mpd_slice_mult.sv",
    "rtl/mpd_slice_replay.sv",
    "rtl/mpd_slice_stream.sv",
    "rtl/mpd_slice_sums.sv",
    "rtl/mpd_sram.sv",
    "rtl/mpd_sync.sv",
    "rtl/mpd_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "fe_clk",
      "period_ns": 6.25,
      "target_ns": 6.25
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "fe_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "mpd_tb",
    "files": [
      "tb/mpd_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "plusargs": [
      "+test=workload",
      "+test=legacy",
      "+test=he",
      "+test=noise",
      "+test=ties",
      "+test=weaker",
      "+test=restart",
      "+test=reset_core",
      "+test=reset_fe",
      "+test=stall",
      "+test=config",
      "+test=cca_hold"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/mpd_model.py",
  "macros": [
    "fakeram_256x128",
    "mpd_slice"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/mpd_top/config.mk",
    "sdc": [
      "constraints/mpd_top_func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
