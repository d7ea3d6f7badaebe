{
  "top": "menard_codec",
  "files": [
    "rtl/menard_pkg.sv",
    "rtl/lib_*.sv",
    "rtl/ring_hop.sv",
    "rtl/codec_*.sv",
    "rtl/menard_codec.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.938,
      "target_ns": 0.938
    },
    {
      "port": "ring_clk",
      "period_ns": 8.0,
      "target_ns": 8.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "menard_codec_tb",
    "files": [
      "tb/tb_code_pkg.sv",
      "tb/menard_codec_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=bist",
      "+test=bist_fail +sram_stuck_word=5 +sram_stuck_bit=17",
      "+test=resets",
      "+test=buffer",
      "+test=registers",
      "+test=regions",
      "+test=device",
      "+test=writes",
      "+test=traffic"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/menard_model.py",
  "macros": [
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/menard_codec/setup.tcl",
    "sdc": [
      "constraints/menard_codec.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_read_cycles_per_line",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
