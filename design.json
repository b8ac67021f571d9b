{
  "top": "algenib_cls",
  "files": [
    "rtl/algenib_pkg.sv",
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "rtl/clock_gate.sv",
    "rtl/clock_mux.sv",
    "rtl/sram_256x128.sv",
    "rtl/sram_256x64.sv",
    "rtl/thermal_droop_sensor.sv",
    "rtl/n4_parser.sv",
    "rtl/access_port.sv",
    "rtl/key_table.sv",
    "rtl/seid_table.sv",
    "rtl/tos_table.sv",
    "rtl/update_engine.sv",
    "rtl/lookup_front.sv",
    "rtl/class_lane.sv",
    "rtl/rule_xbar.sv",
    "rtl/far_xbar.sv",
    "rtl/result_order.sv",
    "rtl/core_regs.sv",
    "rtl/apb_bridge.sv",
    "rtl/sensor_ctrl.sv",
    "rtl/algenib_cls.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "pclk",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "scan_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "algenib_cls_tb",
    "files": [
      "tb/pfcp_pkg.sv",
      "tb/algenib_cls_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=uncontended",
      "+test=basic",
      "+test=race",
      "+test=capacity +watchdog_us=3000",
      "+test=protocol",
      "+test=reuse",
      "+test=resets +verilator+rand+reset+2",
      "+test=sensor",
      "+test=registers",
      "+test=pending"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/plan.rst",
  "model": "model/reference/mirror.py",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64",
    "thermal_droop_sensor"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "sdc/func.sdc"
    ]
  },
  "goal": {
    "figure": "lane_issue_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
