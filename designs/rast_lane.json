{
  "top": "rast_lane",
  "files": [
    "rtl/rast_pkg.sv",
    "rtl/rast_icg.sv",
    "rtl/rast_lane_input.sv",
    "rtl/rast_lane_edge.sv",
    "rtl/rast_lane_depth.sv",
    "rtl/rast_lane_fold.sv",
    "rtl/rast_lane_out.sv",
    "rtl/rast_lane.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "rast_tb",
    "files": [
      "rtl/rast_input.sv",
      "rtl/rast_prep.sv",
      "rtl/rast_walker.sv",
      "rtl/rast_rate_ram.sv",
      "rtl/rast_rate_table.sv",
      "rtl/rast_issue.sv",
      "rtl/rast_bcast_copy.sv",
      "rtl/rast_bcast_stage.sv",
      "rtl/rast_attr_stage.sv",
      "rtl/rast_top.sv",
      "tb/fakeram_256x64.v",
      "tb/rast_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "instance": "dut.g_lane[0].u_lane",
    "plusargs": [
      "+test=full",
      "+test=walk",
      "+test=idle",
      "+test=partial",
      "+test=stall_one",
      "+test=stall_all",
      "+test=config",
      "+test=depth",
      "+test=malformed",
      "+test=attr",
      "+test=reset",
      "+test=latency"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/rast_model.py",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/rast_lane.func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
