{
  "top": "cde",
  "files": [
    "rtl/cde.sv",
    "rtl/cde_apb_bridge.sv",
    "rtl/cde_bank_read.sv",
    "rtl/cde_capture.sv",
    "rtl/cde_clock_gate.sv",
    "rtl/cde_delay_tap.sv",
    "rtl/cde_divider.sv",
    "rtl/cde_lane.sv",
    "rtl/cde_qwave_table.sv",
    "rtl/cde_regs.sv",
    "rtl/cde_reset_sync.sv",
    "rtl/cde_result.sv",
    "rtl/cde_sequencer.sv",
    "rtl/cde_sram_128x64.sv",
    "rtl/cde_sram_256x64.sv",
    "rtl/cde_sram_32x46.sv",
    "rtl/cde_sync.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.888889,
      "target_ns": 0.888889
    },
    {
      "port": "pclk",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "cde_tb",
    "files": [
      "tb/cde_tb_if.sv",
      "tb/cde_tb_pkg.sv",
      "tb/cde_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +seed=1",
      "+test=reset_core +seed=2",
      "+test=reset_apb +seed=3",
      "+test=reset_min +seed=4",
      "+test=recheck +seed=5",
      "+test=errors +seed=6",
      "+test=extremes +seed=7",
      "+test=zero +seed=8",
      "+test=tables +seed=9",
      "+test=hold +seed=10",
      "+test=dispersed +seed=11",
      "+test=edges +seed=12"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/cde_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeram_32x46",
    "fakeram7_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": null,
    "sdc": [
      "constraints/func.sdc",
      "constraints/shift.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
