{
  "generated_by": "scripts/grade_design.py from eco/design.json; do not edit",
  "top": "umtata_rpi",
  "files": [
    "build/eco/src/rtl/reset_sync.v",
    "build/eco/src/rtl/clock_gate.v",
    "build/eco/src/rtl/sram_256x64.v",
    "build/eco/src/rtl/level_table.v",
    "build/eco/src/rtl/order_pool.v",
    "build/eco/src/rtl/ingress_decode.v",
    "build/eco/src/rtl/sweep_engine.v",
    "build/eco/src/rtl/output_queue.v",
    "build/eco/src/rtl/fill_builder.v",
    "build/eco/src/rtl/ack_builder.v",
    "build/eco/src/rtl/indicator_builder.v",
    "build/eco/src/rtl/axi_regs.v",
    "build/eco/src/rtl/umtata_rpi.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "clk_axi",
      "period_ns": 2.0,
      "target_ns": 2.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_axi_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "umtata_rpi_tb",
    "files": [
      "build/eco/src/models/fakeram_256x64.v",
      "build/eco/src/tb/book_model.sv",
      "build/eco/src/tb/umtata_rpi_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 5,
    "plusargs": [
      "+test=workload",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=random +seed=3",
      "+test=limits",
      "+test=corners",
      "+test=stalls",
      "+test=resets",
      "+test=minreset",
      "+test=registers",
      "+test=suspend",
      "+test=ordering"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "build/eco/src/tb/book_model.sv",
  "macros": [
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/umtata_rpi_1ghz/setup.tcl",
    "sdc": [
      "constraints/umtata_rpi.func.sdc"
    ]
  },
  "goal": {
    "figure": "cells",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
