{
  "top": "sdm_lane",
  "files": [
    "rtl/sdm_clock_gate.sv",
    "rtl/sdm_sram_coord.sv",
    "rtl/sdm_sram_label.sv",
    "rtl/sdm_distance.sv",
    "rtl/sdm_min_tree.sv",
    "rtl/sdm_nearest.sv",
    "rtl/sdm_llr.sv",
    "rtl/sdm_lane_front.sv",
    "rtl/sdm_lane.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.8889,
      "target_ns": 0.8889
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": null,
  "spec": "doc/interface.rst",
  "model": "model/sdm_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": null,
    "sdc": [
      "constraints/sdm_lane.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
