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
    {
      "port": "clk",
      "period_ns": 0.8889,
      "target_ns": 0.8889
    },
    {
      "port": "hclk",
      "period_ns": 2.5,
      "target_ns": 2.5
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "sdm_tb",
    "files": [
      "tb/fakeram_256x128.sv",
      "tb/fakeram_256x64.sv",
      "tb/sdm_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "timescale": "1ns/1ps",
    "seconds": 20,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=copy +seed=2",
      "+test=noise +seed=3",
      "+test=edge +seed=4",
      "+test=ahb +seed=5",
      "+test=powerup +seed=6 +verilator+rand+reset+2 +verilator+seed+6",
      "+test=core_reset +seed=7",
      "+test=core_reset +seed=12",
      "+test=host_reset +seed=8",
      "+test=handshake +seed=9",
      "+test=handshake +seed=10",
      "+test=min_resets +seed=11 +verilator+rand+reset+2 +verilator+seed+11"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/sdm_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64",
    "sdm_lane"
  ],
  "platform": "asap7",
  "flow": {
    "config": null,
    "sdc": [
      "constraints/sdm_top.sdc"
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
