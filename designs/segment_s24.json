{
  "top": "dsp_segment",
  "files": [
    "rtl/clock_gate.sv",
    "rtl/dsp_prefix_adder.sv",
    "rtl/dsp_compressor_4to2.sv",
    "rtl/dsp_preadder.sv",
    "rtl/dsp_booth_multiplier.sv",
    "rtl/dsp_alu.sv",
    "rtl/dsp_pattern_detect.sv",
    "rtl/dsp_slice.sv",
    "rtl/dsp_attributes.sv",
    "rtl/dsp_config_stage.sv",
    "rtl/dsp_debug_register.sv",
    "rtl/dsp_tile.sv",
    "rtl/dsp_axi_slave.sv",
    "rtl/dsp_bridge.sv",
    "rtl/dsp_boundary_bank.sv",
    "rtl/dsp_strip.sv",
    "rtl/dsp_segment.sv"
  ],
  "inc": [],
  "defines": [
    "DSP_SLICES=24"
  ],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.176,
      "target_ns": 1.176
    },
    {
      "port": "cfg_clk",
      "period_ns": 2.352,
      "target_ns": 2.352
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "segment_tb",
    "files": [
      "tb/dsp_scoreboard_pkg.sv",
      "tb/segment_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/vectors"
    ],
    "seconds": 40,
    "timescale": "1ps/1ps",
    "plusargs": [
      "+test=workload",
      "+test=attributes",
      "+test=axi",
      "+test=debug",
      "+test=boundary",
      "+test=resets",
      "+test=attributes +seed=7 +rounds=4 +replay=0"
    ],
    "defines": [
      "DSP_SLICES=24"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/dsp_model.py",
  "macros": [
    "dsp_tile"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/segment.mk",
    "sdc": [
      "constraints/segment_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_macs_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  },
  "more_resets": [
    {
      "port": "s_axi_aresetn",
      "active": "low",
      "sync": true
    }
  ]
}
