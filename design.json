{
  "top": "niort_ecc",
  "files": [
    "rtl/niort_gf.sv",
    "rtl/niort_clock_gate.sv",
    "rtl/niort_sram.sv",
    "rtl/niort_ingress.sv",
    "rtl/niort_align.sv",
    "rtl/niort_syndrome.sv",
    "rtl/niort_locate.sv",
    "rtl/niort_correct.sv",
    "rtl/niort_return.sv",
    "rtl/niort_encode.sv",
    "rtl/niort_counter.sv",
    "rtl/niort_regs.sv",
    "rtl/niort_ecc.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.833,
      "target_ns": 0.833
    },
    {
      "port": "reg_clk",
      "period_ns": 1.666,
      "target_ns": 1.666
    }
  ],
  "reset": {
    "port": "rst_n",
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
    "top": "niort_ecc_tb",
    "files": [
      "tb/niort_codec_tb_pkg.sv",
      "tb/niort_predict_tb_pkg.sv",
      "tb/niort_bench_tb_pkg.sv",
      "tb/niort_ecc_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=errors",
      "+test=protocol",
      "+test=stalls",
      "+test=write",
      "+test=resets",
      "+test=axi",
      "+test=counters",
      "+test=saturate"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/niort_model.py",
  "macros": [
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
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
