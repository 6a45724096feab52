{
  "top": "pbuf",
  "files": [
    "rtl/pbuf_pkg.sv",
    "rtl/pbuf_clock_gate.sv",
    "rtl/pbuf_sram_256x256.sv",
    "rtl/pbuf_sram_64x256.sv",
    "rtl/pbuf_regfile_128x64.sv",
    "rtl/pbuf_reset.sv",
    "rtl/pbuf_free_map.sv",
    "rtl/pbuf_queue_table.sv",
    "rtl/pbuf_pair_selector.sv",
    "rtl/pbuf_link_store.sv",
    "rtl/pbuf_cell_store.sv",
    "rtl/pbuf_write_port.sv",
    "rtl/pbuf_read_port.sv",
    "rtl/pbuf_counters.sv",
    "rtl/pbuf_regs.sv",
    "rtl/pbuf.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.0667,
      "target_ns": 1.0667
    },
    {
      "port": "reg_clk",
      "period_ns": 2.1334,
      "target_ns": 2.1334
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "reg_rst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "pbuf_tb",
    "files": [
      "tb/macros/fakeram7_256x256.sv",
      "tb/macros/fakeram7_64x256.sv",
      "tb/macros/fakeregfile_128x64.sv",
      "tb/cells/ICGx1_ASAP7_75t_R.v",
      "tb/pbuf_tb_pkg.sv",
      "tb/pbuf_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 10,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=one_class",
      "+test=latency",
      "+test=core_reset",
      "+test=reg_reset",
      "+test=overflow",
      "+test=threshold",
      "+test=protocol",
      "+test=axi",
      "+test=one_port",
      "+test=hazards",
      "+test=random +seed=7"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/pbuf_model.py",
  "macros": [
    "fakeram7_256x256",
    "fakeram7_64x256",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "cells_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
