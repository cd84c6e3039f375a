{
  "top": "minke",
  "files": [
    "rtl/minke_pkg.sv",
    "rtl/sync_cell.sv",
    "rtl/rst_sync.sv",
    "rtl/clk_gate.sv",
    "rtl/clk_mux.sv",
    "rtl/bus_station.sv",
    "rtl/sram_512x64.sv",
    "rtl/sram_2048x64.sv",
    "rtl/smp_rx.sv",
    "rtl/set_cdc.sv",
    "rtl/twlane_sum.sv",
    "rtl/twlane_filter.sv",
    "rtl/twlane_mode.sv",
    "rtl/twlane_detect.sv",
    "rtl/twlane_stamp.sv",
    "rtl/twlane_regs.sv",
    "rtl/twlane.sv",
    "rtl/iq_registers.sv",
    "rtl/iq_decim.sv",
    "rtl/iq_loops.sv",
    "rtl/iq_history.sv",
    "rtl/iq_distance.sv",
    "rtl/dir_torque.sv",
    "rtl/iq_path.sv",
    "rtl/trip_out.sv",
    "rtl/time_base.sv",
    "rtl/rec_capture.sv",
    "rtl/rec_readout.sv",
    "rtl/ring_if.sv",
    "rtl/reg_hub.sv",
    "rtl/minke_core.sv",
    "rtl/minke.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 11.111,
      "target_ns": 11.111
    },
    {
      "port": "smp_clk",
      "period_ns": 40.0,
      "target_ns": 40.0
    },
    {
      "port": "ring_clk",
      "period_ns": 100.0,
      "target_ns": 100.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "minke_tb",
    "files": [
      "tb/minke_model.sv",
      "tb/minke_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=tw",
      "+test=loop_ca",
      "+test=loop_all",
      "+test=readout",
      "+test=reset_traffic",
      "+test=ring_resets",
      "+test=reset_ports",
      "+test=pps",
      "+test=records",
      "+test=framing",
      "+test=bus_errors"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "tb/minke_model.sv",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_1P_2048x64_c2_bm_bist",
    "twlane"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/minke/config.mk",
    "sdc": [
      "flow/minke/func.sdc"
    ]
  },
  "goal": {
    "figure": "area",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
