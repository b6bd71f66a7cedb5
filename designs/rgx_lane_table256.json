{
  "top": "rgx_lane",
  "files": [
    "rtl/common/rgx_clock_gate.sv",
    "rtl/common/rgx_regfile_ram.sv",
    "rtl/common/rgx_table_ram.sv",
    "rtl/lane/rgx_token_parser.sv",
    "rtl/lane/rgx_replay_unit.sv",
    "rtl/lane/rgx_dfa_engine.sv",
    "rtl/lane/rgx_write_aligner.sv",
    "rtl/lane/rgx_match_reporter.sv",
    "rtl/lane/rgx_lane.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.1765,
      "target_ns": 1.1765
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "rgx_lane_tb",
    "files": [
      "tb/rgx_tb_pkg.sv",
      "tb/rgx_lane_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=smoke +seed=1",
      "+test=offsets +seed=2",
      "+test=malformed +seed=3",
      "+test=stalls +seed=4",
      "+test=latency +seed=5"
    ],
    "defines": [
      "RGX_TABLE256"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/matcher.py",
  "macros": [
    "fakeregfile_128x64",
    "fakeram7_256x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/rgx_lane_table256_settings.tcl",
    "sdc": [
      "constraints/rgx_lane.func.sdc"
    ]
  },
  "goal": {
    "figure": "cell_area_um2",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  },
  "defines": [
    "RGX_TABLE256"
  ]
}
