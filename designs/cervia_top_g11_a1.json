{
  "top": "cervia_top",
  "files": [
    "rtl/ahb_slave.v",
    "rtl/bank_pipe.v",
    "rtl/bit_sync.v",
    "rtl/capture.v",
    "rtl/cervia_slice.v",
    "rtl_m1/cervia_top.v",
    "rtl/cfg_bridge.v",
    "rtl/clock_gate.v",
    "rtl/coalesce.v",
    "rtl/code_merge.v",
    "rtl/compare.v",
    "rtl/descramble.v",
    "rtl/encode.v",
    "rtl/passfail.v",
    "rtl/passfail_out.v",
    "rtl/record_fifo.v",
    "rtl/record_mux.v",
    "rtl/records.v",
    "rtl/repair_table.v",
    "rtl/reset_sync.v",
    "rtl/rowcount.v",
    "rtl/slice_bus.v",
    "rtl/slice_regs.v",
    "rtl_m1/solver.v",
    "rtl/sram_128x64.v",
    "rtl/sram_128x64_2p.v",
    "rtl/sram_256x32.v",
    "rtl/sram_256x64.v",
    "rtl/sweep.v",
    "rtl/tally.v",
    "rtl_m1/top_regs.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.909,
      "target_ns": 0.909
    },
    {
      "port": "hclk",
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
      "port": "hresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "cervia_tb",
    "files": [
      "tb/cervia_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 30,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=coalesce",
      "+test=density",
      "+test=records",
      "+test=collisions",
      "+test=maps",
      "+test=clk_reset",
      "+test=ahb_reset",
      "+test=band",
      "+test=repair",
      "+test=budget_passes",
      "+test=budget_irq"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/cervia_model.py",
  "macros": [
    "cervia_slice",
    "fakeram_256x64",
    "fakeram7_128x64",
    "fakeregfile_128x64",
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": null,
    "sdc": [
      "constraints/cervia_top_g11_func.sdc"
    ]
  },
  "goal": {
    "figure": "area",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
