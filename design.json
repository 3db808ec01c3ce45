{
  "top": "arles_l2t",
  "files": [
    "rtl/l2t_sync.sv",
    "rtl/l2t_reset_sync.sv",
    "rtl/l2t_clock_gate.sv",
    "rtl/l2t_sram_256x128.sv",
    "rtl/l2t_sram_256x32.sv",
    "rtl/l2t_hash.sv",
    "rtl/l2t_lookup.sv",
    "rtl/l2t_mirror_bank.sv",
    "rtl/l2t_update_merge.sv",
    "rtl/l2t_learn_engine.sv",
    "rtl/l2t_stream_tx.sv",
    "rtl/l2t_reg_bridge.sv",
    "rtl/l2t_registers.sv",
    "rtl/arles_l2t.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.84,
      "target_ns": 0.84
    },
    {
      "port": "reg_clk",
      "period_ns": 4.0,
      "target_ns": 4.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "reg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "arles_l2t_tb",
    "files": [
      "tb/arles_l2t_tb_pkg.sv",
      "tb/arles_l2t_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/hash_vectors.hex"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=line_rate",
      "+test=neighbour_rows",
      "+test=backpressure",
      "+test=bad_words",
      "+test=aging",
      "+test=full_bucket",
      "+test=commands",
      "+test=core_reset",
      "+test=reg_reset",
      "+test=merge_wrap",
      "+test=registers"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/l2t_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/func.sdc",
      "constraints/shift.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
