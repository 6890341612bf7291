{
  "top": "pendant_xc",
  "files": [
    "rtl/pxc_pkg.sv",
    "rtl/pendant_xc.sv",
    "rtl/pxc_clock_gate.sv",
    "rtl/pxc_cm_memory.sv",
    "rtl/pxc_connection_hub.sv",
    "rtl/pxc_engine.sv",
    "rtl/pxc_ingress.sv",
    "rtl/pxc_input_crossbar.sv",
    "rtl/pxc_mgmt_port.sv",
    "rtl/pxc_output_crossbar.sv",
    "rtl/pxc_register_block.sv",
    "rtl/pxc_reset_pipe.sv",
    "rtl/pxc_reset_sync.sv",
    "rtl/pxc_sync2.sv",
    "rtl/pxc_timebase.sv",
    "rtl/pxc_ts_memory.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "mgmt_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "mgmt_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "pxc_tb",
    "files": [
      "tb/pxc_tb_pkg.sv",
      "tb/pxc_tb_page.sv",
      "tb/pxc_tb_lanes.sv",
      "tb/pxc_tb_port.sv",
      "tb/pxc_tb_checker.sv",
      "tb/pxc_tb_runs_map.sv",
      "tb/pxc_tb_runs_control.sv",
      "tb/pxc_tb_runs_refused.sv",
      "tb/pxc_tb_runs_timing.sv",
      "tb/pxc_tb_runs_reset.sv",
      "tb/pxc_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 12,
    "plusargs": [
      "+test=workload",
      "+test=random",
      "+test=core_reset",
      "+test=mgmt_reset",
      "+test=strobes",
      "+test=commit_window",
      "+test=after_swap",
      "+test=lookup_active",
      "+test=refused",
      "+test=r1_chain",
      "+test=missing_strobes",
      "+test=missing_clear"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/plan.rst",
  "model": "model/switch.py",
  "macros": [
    "fakeregfile_128x64",
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/pendant_xc.sdc"
    ]
  },
  "goal": {
    "figure": "bench_throughput_gbps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Pendant-XC Implementation Plan",
      "Pendant-XC Interface Specification"
    ]
  }
}