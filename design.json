{
  "top": "ulfh_top",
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
    "rtl/lane/ulfh_lane_status.sv",
    "rtl/top/ulfh_aligner.sv",
    "rtl/top/ulfh_bist_ctrl.sv",
    "rtl/top/ulfh_class_queue.sv",
    "rtl/top/ulfh_core_regs.sv",
    "rtl/top/ulfh_cplane_parser.sv",
    "rtl/top/ulfh_egress.sv",
    "rtl/top/ulfh_event_drain.sv",
    "rtl/top/ulfh_framer.sv",
    "rtl/top/ulfh_immediate_list.sv",
    "rtl/top/ulfh_ingress.sv",
    "rtl/top/ulfh_map_expander.sv",
    "rtl/top/ulfh_message_store.sv",
    "rtl/top/ulfh_mover.sv",
    "rtl/top/ulfh_pending_queue.sv",
    "rtl/top/ulfh_reg_bridge.sv",
    "rtl/top/ulfh_reg_port.sv",
    "rtl/top/ulfh_regs.sv",
    "rtl/top/ulfh_reset_gen.sv",
    "rtl/top/ulfh_reset_stage.sv",
    "rtl/top/ulfh_sequence.sv",
    "rtl/top/ulfh_slice_table.sv",
    "rtl/top/ulfh_slot_distance.sv",
    "rtl/top/ulfh_timing.sv",
    "rtl/top/ulfh_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.8138,
      "target_ns": 0.8138
    },
    {
      "port": "clk_reg",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_reg_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "ulfh_tb",
    "files": [
      "tb/ulfh_tb_pkg.sv",
      "tb/ulfh_iq_driver.sv",
      "tb/ulfh_cp_driver.sv",
      "tb/ulfh_up_monitor.sv",
      "tb/ulfh_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=traffic",
      "+test=workload",
      "+test=saturate",
      "+test=latency",
      "+test=overload",
      "+test=core_reset",
      "+test=reg_reset",
      "+test=regs",
      "+test=backpressure",
      "+test=strobe",
      "+test=cutthrough",
      "+test=slice_change"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/interface.rst",
  "model": "model/ulfh_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram7_64x28",
    "fakeregfile_128x64",
    "fakeregfile_64x64",
    "ulfh_lane"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/ulfh_top.vars.tcl",
    "sdc": [
      "constraints/ulfh_top.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_full_load_pct",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Slice Agent: Identifying and Isolating Slices in Shared Open Radio Unit"
    ]
  }
}
