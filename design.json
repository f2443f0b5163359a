{
  "top": "umtata_rpi",
  "files": [
    "rtl/reset_sync.v",
    "rtl/clock_gate.v",
    "rtl/sram_256x64.v",
    "rtl/level_table.v",
    "rtl/order_pool.v",
    "rtl/ingress_decode.v",
    "rtl/sweep_engine.v",
    "rtl/output_queue.v",
    "rtl/fill_builder.v",
    "rtl/ack_builder.v",
    "rtl/indicator_builder.v",
    "rtl/axi_regs.v",
    "rtl/umtata_rpi.v"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk_core", "period_ns": 1.111, "target_ns": 1.111},
    {"port": "clk_axi", "period_ns": 2.222, "target_ns": 2.222}
  ],
  "reset": {"port": "rst_core_n", "active": "low", "sync": false},
  "more_resets": [{"port": "rst_axi_n", "active": "low", "sync": false}],
  "bench": {
    "top": "umtata_rpi_tb",
    "files": ["models/fakeram_256x64.v", "tb/book_model.sv", "tb/umtata_rpi_tb.sv"],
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
      "+test=registers"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "tb/book_model.sv",
  "macros": ["fakeram_256x64"],
  "platform": "asap7",
  "flow": {"config": "flow/umtata_rpi/setup.tcl", "sdc": ["constraints/umtata_rpi.func.sdc"]},
  "goal": {"figure": "cells", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
