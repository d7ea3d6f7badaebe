{
  "top": "menard_top",
  "files": [
    "rtl/menard_pkg.sv",
    "rtl/lib_*.sv",
    "rtl/ring_hop.sv",
    "rtl/codec_*.sv",
    "rtl/menard_codec.sv",
    "rtl/top_*.sv",
    "rtl/menard_top.sv"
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
    "top": "menard_tb",
    "files": [
      "tb/tb_*.sv",
      "tb/menard_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/codeword_vectors.hex"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=writes",
      "+test=latency",
      "+test=device",
      "+test=regions",
      "+test=ring",
      "+test=resets",
      "+test=park",
      "+test=bist",
      "+test=bist_fail +sram_stuck_word=5 +sram_stuck_bit=17",
      "+test=slots",
      "+test=random +seed=1"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/menard_model.py",
  "macros": [
    "menard_codec",
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/menard_top/setup.tcl",
    "sdc": [
      "constraints/menard_top.func.sdc"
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
