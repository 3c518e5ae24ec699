{
  "top": "cic",
  "files": [
    "rtl/cic_pkg.sv",
    "rtl/cic_hash_pkg.sv",
    "rtl/cic.sv",
    "rtl/cic_clock_gate.sv",
    "rtl/cic_desc_pipe.sv",
    "rtl/cic_gradient.sv",
    "rtl/cic_hash.sv",
    "rtl/cic_maint.sv",
    "rtl/cic_msg_queue.sv",
    "rtl/cic_msg_select.sv",
    "rtl/cic_pass_through.sv",
    "rtl/cic_registers.sv",
    "rtl/cic_reset_ctrl.sv",
    "rtl/cic_ring_station.sv",
    "rtl/cic_sketch.sv",
    "rtl/cic_sketch_bank.sv",
    "rtl/cic_sketch_row.sv",
    "rtl/cic_sram_1p_256x64.sv",
    "rtl/cic_sram_2p_128x64.sv",
    "rtl/cic_sram_2p_64x64.sv",
    "rtl/cic_sync.sv",
    "rtl/cic_table.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.941,
      "target_ns": 0.941
    },
    {
      "port": "ring_clk",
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
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "cic_tb",
    "files": [
      "model/cic_model.sv",
      "tb/cic_tb.sv"
    ],
    "inc": [],
    "data": [],
    "plusargs": [
      "+test=workload",
      "+test=sketch",
      "+test=table",
      "+test=queue",
      "+test=holdoff",
      "+test=retire",
      "+test=ring",
      "+test=reset_core",
      "+test=reset_ring",
      "+test=reset_random +verilator+rand+reset+2 +seed=7",
      "+test=random +seed=3",
      "+test=hash"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/cic_model.sv",
  "macros": [
    "fakeregfile_128x64",
    "fakeregfile_64x64",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/cic_func.sdc",
      "constraints/cic_shift.sdc"
    ]
  },
  "goal": {
    "figure": "bench_throughput_permille",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
