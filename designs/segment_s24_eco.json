{
  "top": "dsp_segment",
  "files": [
    "build/eco_source/rtl/clock_gate.sv",
    "build/eco_source/rtl/dsp_prefix_adder.sv",
    "build/eco_source/rtl/dsp_compressor_4to2.sv",
    "build/eco_source/rtl/dsp_preadder.sv",
    "build/eco_source/rtl/dsp_booth_multiplier.sv",
    "build/eco_source/rtl/dsp_alu.sv",
    "build/eco_source/rtl/dsp_pattern_detect.sv",
    "build/eco_source/rtl/dsp_slice.sv",
    "build/eco_source/rtl/dsp_attributes.sv",
    "build/eco_source/rtl/dsp_config_stage.sv",
    "build/eco_source/rtl/dsp_debug_register.sv",
    "build/eco_source/rtl/dsp_tile.sv",
    "build/eco_source/rtl/dsp_axi_slave.sv",
    "build/eco_source/rtl/dsp_bridge.sv",
    "build/eco_source/rtl/dsp_boundary_bank.sv",
    "build/eco_source/rtl/dsp_strip.sv",
    "build/eco_source/rtl/dsp_segment.sv"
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
      "build/eco_source/tb/dsp_scoreboard_pkg.sv",
      "build/eco_source/tb/segment_tb.sv"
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
      "+test=attributes +seed=7 +rounds=4 +replay=0",
      "+test=reset_order",
      "+test=boundary_areg",
      "+test=reset_regress"
    ],
    "defines": [
      "DSP_SLICES=24"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/eco_source/model/dsp_model.py",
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
