{
  "top": "corridor_tm",
  "files": [
    "rtl/corridor_tm_pkg.sv",
    "rtl/ahb_slave.sv",
    "rtl/bearer_table_ram.sv",
    "rtl/bearer_tables.sv",
    "rtl/bit_sync.sv",
    "rtl/clock_gate.sv",
    "rtl/config_cdc_core.sv",
    "rtl/config_cdc_fabric.sv",
    "rtl/config_engine.sv",
    "rtl/corridor_tm.sv",
    "rtl/dequeue.sv",
    "rtl/desc_bank_ram.sv",
    "rtl/desc_store.sv",
    "rtl/discard_sweep.sv",
    "rtl/enqueue.sv",
    "rtl/entry_allocator.sv",
    "rtl/output_queue.sv",
    "rtl/posted_writes.sv",
    "rtl/reset_sync.sv",
    "rtl/sched_rr_arbiter.sv",
    "rtl/scheduler.sv",
    "rtl/store_quad.sv",
    "rtl/time_base.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 1.2269,
      "target_ns": 1.2269
    },
    {
      "port": "clk_fabric",
      "period_ns": 2.5,
      "target_ns": 2.5
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_fabric_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "corridor_tm_tb",
    "files": [
      "tb/tm_bench_pkg.sv",
      "tb/ahb_checker.sv",
      "tb/corridor_tm_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=drops",
      "+test=store",
      "+test=config",
      "+test=resets",
      "+test=sched",
      "+test=backpressure",
      "+test=parity",
      "+test=turns",
      "+test=resets +seed=2",
      "+test=backpressure +seed=3"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "tb/tm_bench_pkg.sv",
  "macros": [
    "fakeram_256x64",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/corridor_tm_func.sdc"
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
