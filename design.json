{
  "top": "mpd_top",
  "files": [
    "rtl/mpd_pkg.sv",
    "rtl/mpd_clock_gate.sv",
    "rtl/mpd_reset_sync.sv",
    "rtl/mpd_sram.sv",
    "rtl/mpd_sync.sv"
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
  "bench": null,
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
