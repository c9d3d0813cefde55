{
  "top": "fethiye_et",
  "files": [
    "rtl/et_align.sv",
    "rtl/et_apb_regs.sv",
    "rtl/et_capture.sv",
    "rtl/et_clock_gate.sv",
    "rtl/et_command.sv",
    "rtl/et_cordic.sv",
    "rtl/et_correlator.sv",
    "rtl/et_delay_line.sv",
    "rtl/et_farrow.sv",
    "rtl/et_gain.sv",
    "rtl/et_halfband.sv",
    "rtl/et_main_path.sv",
    "rtl/et_reset_bridge.sv",
    "rtl/et_revision.sv",
    "rtl/et_shape_table.sv",
    "rtl/et_shaper.sv",
    "rtl/et_slew.sv",
    "rtl/et_sram_256x32.sv",
    "rtl/et_sram_256x64.sv",
    "rtl/et_sync.sv",
    "rtl/fethiye_et.sv"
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
      "model/et_model_pkg.sv",
      "tb/et_sram_models.sv",
      "tb/fethiye_et_tb.sv"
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
      "+test=settings_delay",
      "+test=burst_edges"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/et_model_pkg.sv",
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
