{
  "top": "mce",
  "files": [
    "rtl/mce_pkg.sv",
    "rtl/mce.sv",
    "rtl/mce_bank.sv",
    "rtl/mce_clock_gate.sv",
    "rtl/mce_config.sv",
    "rtl/mce_crossbar.sv",
    "rtl/mce_footprint.sv",
    "rtl/mce_gather.sv",
    "rtl/mce_gather_lane.sv",
    "rtl/mce_inflight.sv",
    "rtl/mce_input.sv",
    "rtl/mce_lane_weight.sv",
    "rtl/mce_register_port.sv",
    "rtl/mce_reset_sync.sv",
    "rtl/mce_scatter.sv",
    "rtl/mce_scatter_lane.sv",
    "rtl/mce_sram.sv",
    "rtl/mce_subtract.sv",
    "rtl/mce_sync.sv",
    "rtl/mce_taps.sv",
    "rtl/mce_tile.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "reg_clk",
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
      "port": "reg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "mce_tb",
    "files": [
      "model/mce_model_pkg.sv",
      "tb/models/ICGx1_ASAP7_75t_R.sv",
      "tb/models/fakeram_256x64.sv",
      "tb/mce_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=reset_core",
      "+test=reset_reg",
      "+test=edges",
      "+test=backpressure",
      "+test=registers",
      "+test=tiles",
      "+test=latency+wake",
      "+test=bypass+saturation",
      "+test=cold_start+random +seed=1 +verilator+rand+reset+2 +verilator+seed+1",
      "+test=cold_start+random +seed=2 +verilator+rand+reset+2 +verilator+seed+2",
      "+test=phases+drift"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/spec.rst",
  "model": "model/mce_model_pkg.sv",
  "macros": [
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/mce_1200_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_vis_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
