{
  "top": "sdm_top",
  "files": [
    "rtl/sdm_sync.sv",
    "rtl/sdm_reset_sync.sv",
    "rtl/sdm_clock_gate.sv",
    "rtl/sdm_sram_coord.sv",
    "rtl/sdm_sram_label.sv",
    "rtl/sdm_distance.sv",
    "rtl/sdm_min_tree.sv",
    "rtl/sdm_nearest.sv",
    "rtl/sdm_llr.sv",
    "rtl/sdm_lane_front.sv",
    "rtl/sdm_lane.sv",
    "rtl/sdm_ahb_slave.sv",
    "rtl/sdm_host_cdc.sv",
    "rtl/sdm_table_store.sv",
    "rtl/sdm_noise_est.sv",
    "rtl/sdm_top.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 0.8889, "target_ns": 0.8889},
    {"port": "hclk", "period_ns": 2.5, "target_ns": 2.5}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "hresetn", "active": "low", "sync": true}],
  "bench": null,
  "spec": "doc/interface.rst",
  "model": "model/sdm_model.py",
  "macros": ["fakeram_256x128", "fakeram_256x64"],
  "platform": "asap7",
  "flow": {"config": null, "sdc": ["constraints/sdm_top.sdc"]},
  "goal": {"figure": null, "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
