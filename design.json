{
  "top": "trigger_engine",
  "files": [
    "rtl/trigger_pkg.sv",
    "rtl/apb_slave.sv",
    "rtl/bit_sync.sv",
    "rtl/bound_evaluator.sv",
    "rtl/clock_gate.sv",
    "rtl/clock_recovery.sv",
    "rtl/core_regs.sv",
    "rtl/crossing_detect.sv",
    "rtl/crossing_divider.sv",
    "rtl/front_end.sv",
    "rtl/goertzel_coefficient.sv",
    "rtl/goertzel_unit.sv",
    "rtl/histogram_lane.sv",
    "rtl/hit_counters.sv",
    "rtl/input_stage.sv",
    "rtl/interpolator.sv",
    "rtl/jitter_unit.sv",
    "rtl/mask_arming.sv",
    "rtl/mask_array.sv",
    "rtl/mask_unit.sv",
    "rtl/power_floor.sv",
    "rtl/record_control.sv",
    "rtl/record_fifo.sv",
    "rtl/reset_sync.sv",
    "rtl/restoring_divider.sv",
    "rtl/spectrum_finish.sv",
    "rtl/sram_1r1w_128x64.sv",
    "rtl/sram_1r1w_64x64.sv",
    "rtl/sram_1rw_128x64.sv",
    "rtl/sram_1rw_256x64.sv",
    "rtl/sram_1rw_64x28.sv",
    "rtl/tie_window.sv",
    "rtl/trigger_engine.sv",
    "rtl/trigger_unit.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.941,
      "target_ns": 0.941
    },
    {
      "port": "apb_pclk",
      "period_ns": 8.0,
      "target_ns": 8.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "apb_presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "trigger_engine_tb",
    "files": [
      "tb/apb_master.sv",
      "tb/record_monitor.sv",
      "tb/trigger_engine_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 5,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=idle",
      "+test=mask_alone",
      "+test=cdr_lock",
      "+test=spectrum",
      "+test=apb_reset",
      "+test=core_reset",
      "+test=reset_trigger",
      "+test=mask_bounds",
      "+test=record_burst",
      "+test=registers",
      "+test=trigger_irq"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/trigger_engine_model.py",
  "macros": [
    "fakeregfile_128x64",
    "fakeregfile_64x64",
    "fakeram7_128x64",
    "fakeram_256x64",
    "fakeram7_64x28"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/trigger_engine_func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}