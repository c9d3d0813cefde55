{
  "top": "fethiye_et",
  "files": [
    "build/release_1_4/src/rtl/et_align.sv",
    "build/release_1_4/src/rtl/et_apb_regs.sv",
    "build/release_1_4/src/rtl/et_capture.sv",
    "build/release_1_4/src/rtl/et_clock_gate.sv",
    "build/release_1_4/src/rtl/et_command.sv",
    "build/release_1_4/src/rtl/et_cordic.sv",
    "build/release_1_4/src/rtl/et_correlator.sv",
    "build/release_1_4/src/rtl/et_delay_line.sv",
    "build/release_1_4/src/rtl/et_farrow.sv",
    "build/release_1_4/src/rtl/et_gain.sv",
    "build/release_1_4/src/rtl/et_halfband.sv",
    "build/release_1_4/src/rtl/et_main_path.sv",
    "build/release_1_4/src/rtl/et_reset_bridge.sv",
    "build/release_1_4/src/rtl/et_revision.sv",
    "build/release_1_4/src/rtl/et_shape_table.sv",
    "build/release_1_4/src/rtl/et_shaper.sv",
    "build/release_1_4/src/rtl/et_slew.sv",
    "build/release_1_4/src/rtl/et_sram_256x32.sv",
    "build/release_1_4/src/rtl/et_sram_256x64.sv",
    "build/release_1_4/src/rtl/et_sync.sv",
    "build/release_1_4/src/rtl/fethiye_et.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.9042,
      "target_ns": 0.9042
    },
    {
      "port": "pclk",
      "period_ns": 4.0,
      "target_ns": 4.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "preset_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "fethiye_et_tb",
    "files": [
      "build/release_1_4/src/model/et_model_pkg.sv",
      "build/release_1_4/src/tb/et_sram_models.sv",
      "build/release_1_4/src/tb/fethiye_et_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 10,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=corners",
      "+test=resets",
      "+test=apb,neighbours",
      "+test=capture",
      "+test=enable",
      "+test=tables",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=replay",
      "+test=settings_delay,burst_edges",
      "+test=sweep_resets,sweep_edges,sweep_clk_reset,sweep_commands"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "build/release_1_4/src/model/et_model_pkg.sv",
  "macros": [
    "fakeram7_256x32",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": null,
    "sdc": [
      "constraints/fethiye_et_func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
