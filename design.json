{
  "top": "lira_imc",
  "files": [
    "rtl/imc_buffer_ctrl.v",
    "rtl/imc_clock_gate.v",
    "rtl/imc_compressor.v",
    "rtl/imc_core_regs.v",
    "rtl/imc_counter.v",
    "rtl/imc_ingress.v",
    "rtl/imc_mbist.v",
    "rtl/imc_meta_pipe.v",
    "rtl/imc_miss_queue.v",
    "rtl/imc_probe.v",
    "rtl/imc_queue2.v",
    "rtl/imc_regs.v",
    "rtl/imc_spill.v",
    "rtl/imc_sram_buf.v",
    "rtl/imc_sram_meta.v",
    "rtl/imc_sram_tag.v",
    "rtl/imc_sync.v",
    "rtl/imc_write_out.v",
    "rtl/lira_imc.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "hclk",
      "period_ns": 2.0,
      "target_ns": 2.0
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
    "top": "lira_imc_tb",
    "files": [
      "tb/lira_imc_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/lines.hex",
      "tests/cases/layout.hex",
      "tests/cases/placement.hex"
    ],
    "seconds": 20,
    "plusargs": [
      "+test=workload",
      "+test=peak",
      "+test=latency",
      "+test=resets",
      "+test=mbist",
      "+test=review1",
      "+test=review2",
      "+test=review3",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=ring",
      "+test=probe_starve"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/lira_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": [
      "Techniques to Expand Capacity in Memory Hierarchies Using Compression",
      "Could Compression Be of General Use?"
    ]
  }
}
