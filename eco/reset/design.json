{
  "top": "umtata_rpi",
  "files": [
    "build/reset/src/rtl/reset_sync.v",
    "build/reset/src/rtl/reset_edge_sync.v",
    "build/reset/src/rtl/clock_gate.v",
    "build/reset/src/rtl/sram_256x64.v",
    "build/reset/src/rtl/level_table.v",
    "build/reset/src/rtl/order_pool.v",
    "build/reset/src/rtl/ingress_decode.v",
    "build/reset/src/rtl/sweep_engine.v",
    "build/reset/src/rtl/output_queue.v",
    "build/reset/src/rtl/fill_builder.v",
    "build/reset/src/rtl/ack_builder.v",
    "build/reset/src/rtl/indicator_builder.v",
    "build/reset/src/rtl/axi_regs.v",
    "build/reset/src/rtl/umtata_rpi.v"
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
      "build/reset/src/models/fakeram_256x64.v",
      "build/reset/src/tb/book_model.sv",
      "build/reset/src/tb/umtata_rpi_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 5,
    "plusargs": [
      "+test=workload",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=random +seed=3",
      "+test=limits +also=full_seen",
      "+test=corners",
      "+test=stalls +also=stall_enable",
      "+test=resets",
      "+test=reset_edges +also=minreset",
      "+test=registers +also=revision",
      "+test=suspend",
      "+test=ordering"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "build/reset/src/tb/book_model.sv",
  "macros": [
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/umtata_rpi_1ghz_reset/setup.tcl",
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
