{
  "top": "msl_section",
  "files": [
    "rtl/msl_pkg.sv",
    "rtl/msl_section.sv",
    "rtl/msl_rx_framer.sv",
    "rtl/msl_tx_framer.sv",
    "rtl/msl_tx_prefetch.sv",
    "rtl/msl_rx_pack.sv",
    "rtl/msl_lane_fifo.sv",
    "rtl/msl_lane_clocks.sv",
    "rtl/msl_clock_gate.sv",
    "rtl/msl_clock_mux.sv",
    "rtl/msl_sync.sv",
    "rtl/msl_reset_sync.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.853333,
      "target_ns": 0.853333
    },
    {
      "port": "tx_clk",
      "period_ns": 1.28,
      "target_ns": 1.28
    },
    {
      "port": "rx_clk",
      "period_ns": 1.28,
      "target_ns": 1.28
    },
    {
      "port": "scan_clk",
      "period_ns": null,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "tx_rst_n",
      "active": "low"
    },
    {
      "port": "rx_rst_n",
      "active": "low"
    }
  ],
  "bench": {
    "top": "msl_tb",
    "files": [
      "rtl/msl_pkg.sv",
      "rtl/msl_top.sv",
      "rtl/msl_clock_reset.sv",
      "rtl/msl_cfg_regs.sv",
      "rtl/msl_status.sv",
      "rtl/msl_tx_calendar.sv",
      "rtl/msl_tx_credit.sv",
      "rtl/msl_tx_buffer.sv",
      "rtl/msl_rx_buffer.sv",
      "rtl/msl_rx_align.sv",
      "rtl/msl_rx_demap.sv",
      "rtl/msl_sram_64x256.sv",
      "model/msl_model_pkg.sv",
      "tb/msl_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=skew",
      "+test=reset_core",
      "+test=reset_lanes",
      "+test=reset_cfg_and_all",
      "+test=errors",
      "+test=switch",
      "+test=rx_phases",
      "+test=tx_collide",
      "+test=cfg_events",
      "+test=tx_fast",
      "+test=rx_decide_restart"
    ],
    "instance": "dut.u_section0",
    "timescale": "1ns/1ps"
  },
  "spec": "doc/spec.rst",
  "model": "model/msl_model_pkg.sv",
  "macros": [
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/msl_section/config.mk",
    "sdc": [
      "flow/msl_section/constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "placed_cells",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}