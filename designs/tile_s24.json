{
  "top": "dsp_tile",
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
    "rtl/dsp_tile.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.176,
      "target_ns": 1.176
    }
  ],
  "reset": {
    "port": "south_rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "tile_tb",
    "files": [
      "tb/dsp_scoreboard_pkg.sv",
      "tb/tile_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/vectors"
    ],
    "seconds": 40,
    "timescale": "1ps/1ps",
    "plusargs": [
      "+test=datapath",
      "+test=cascade",
      "+test=bus",
      "+test=debug",
      "+test=reset",
      "+test=bus +seed=5",
      "+test=reset +seed=9",
      "+test=workload"
    ],
    "defines": [
      "DSP_SLICES=24"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/dsp_model.py",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/tile.mk",
    "sdc": [
      "constraints/tile_func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
