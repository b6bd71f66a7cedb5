{
  "top": "rgx_top",
  "files": [
    "rtl/common/rgx_clock_gate.sv",
    "rtl/common/rgx_sync.sv",
    "rtl/common/rgx_reset_sync.sv",
    "rtl/common/rgx_regfile_ram.sv",
    "rtl/common/rgx_table_ram.sv",
    "rtl/lane/rgx_token_parser.sv",
    "rtl/lane/rgx_replay_unit.sv",
    "rtl/lane/rgx_dfa_engine.sv",
    "rtl/lane/rgx_write_aligner.sv",
    "rtl/lane/rgx_match_reporter.sv",
    "rtl/lane/rgx_lane.sv",
    "rtl/top/rgx_reset_stage.sv",
    "rtl/top/rgx_gated_word.sv",
    "rtl/top/rgx_ft_station.sv",
    "rtl/top/rgx_dispatcher.sv",
    "rtl/top/rgx_drop_channel.sv",
    "rtl/top/rgx_lane_drop.sv",
    "rtl/top/rgx_return_path.sv",
    "rtl/top/rgx_link_relay.sv",
    "rtl/top/rgx_match_merger.sv",
    "rtl/top/rgx_table_broadcast.sv",
    "rtl/top/rgx_revision.sv",
    "rtl/top/rgx_regs.sv",
    "rtl/top/rgx_apb_bridge.sv",
    "rtl/top/rgx_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.1765,
      "target_ns": 1.1765
    },
    {
      "port": "apb_clk",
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
      "port": "apb_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "rgx_top_tb",
    "files": [
      "tb/rgx_tb_pkg.sv",
      "tb/rgx_top_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +seed=1",
      "+test=random +seed=2",
      "+test=offsets +seed=3",
      "+test=malformed +seed=4",
      "+test=flood +seed=5",
      "+test=stalls +seed=6",
      "+test=credit +seed=7",
      "+test=reload +seed=8",
      "+test=resets +seed=9",
      "+test=feedthrough +seed=10",
      "+test=smoke +seed=11",
      "+test=errlanes +seed=12"
    ],
    "defines": [
      "RGX_TABLE256"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/matcher.py",
  "macros": [
    "rgx_lane",
    "fakeregfile_128x64",
    "fakeram7_256x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/rgx_top_table256_settings.tcl",
    "sdc": [
      "constraints/rgx_top.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_text_gbps",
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
