{
  "top": "ulfh_lane",
  "files": [
    "rtl/ulfh_pkg.sv",
    "rtl/common/ulfh_clock_gate.sv",
    "rtl/common/ulfh_mbist_march.sv",
    "rtl/common/ulfh_ram_256x128.sv",
    "rtl/common/ulfh_ram_64x28.sv",
    "rtl/common/ulfh_reset_sync.sv",
    "rtl/common/ulfh_rf_128x64.sv",
    "rtl/common/ulfh_rf_64x64.sv",
    "rtl/common/ulfh_sync2.sv",
    "rtl/lane/ulfh_lane.sv",
    "rtl/lane/ulfh_lane_compress.sv",
    "rtl/lane/ulfh_lane_input.sv",
    "rtl/lane/ulfh_lane_mantissa.sv",
    "rtl/lane/ulfh_lane_map.sv",
    "rtl/lane/ulfh_lane_pack.sv",
    "rtl/lane/ulfh_lane_port.sv",
    "rtl/lane/ulfh_lane_status.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.8138,
      "target_ns": 0.8138
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "ulfh_lane_tb",
    "files": [
      "tb/ulfh_tb_pkg.sv",
      "tb/ulfh_lane_tb.sv"
    ],
    "inc": [],
    "plusargs": [
      "+test=traffic",
      "+test=mbist",
      "+test=reset",
      "+test=cut_prb",
      "+test=workload",
      "+test=latency",
      "+test=saturate",
      "+test=backlog"
    ]
  },
  "spec": "doc/interface.rst",
  "model": null,
  "macros": [
    "fakeram_256x128",
    "fakeram7_64x28",
    "fakeregfile_128x64",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/ulfh_lane.vars.tcl",
    "sdc": [
      "constraints/ulfh_lane.func.sdc"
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
