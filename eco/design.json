{
  "top": "niort_ecc",
  "files": [
    "build/niort_ecc_inject/src/rtl/niort_gf.sv",
    "build/niort_ecc_inject/src/rtl/niort_clock_gate.sv",
    "build/niort_ecc_inject/src/rtl/niort_sram.sv",
    "build/niort_ecc_inject/src/rtl/niort_ingress.sv",
    "build/niort_ecc_inject/src/rtl/niort_align.sv",
    "build/niort_ecc_inject/src/rtl/niort_syndrome.sv",
    "build/niort_ecc_inject/src/rtl/niort_locate.sv",
    "build/niort_ecc_inject/src/rtl/niort_correct.sv",
    "build/niort_ecc_inject/src/rtl/niort_return.sv",
    "build/niort_ecc_inject/src/rtl/niort_encode.sv",
    "build/niort_ecc_inject/src/rtl/niort_counter.sv",
    "build/niort_ecc_inject/src/rtl/niort_regs.sv",
    "build/niort_ecc_inject/src/rtl/niort_ecc.sv"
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
      "build/niort_ecc_inject/src/tb/niort_codec_tb_pkg.sv",
      "build/niort_ecc_inject/src/tb/niort_predict_tb_pkg.sv",
      "build/niort_ecc_inject/src/tb/niort_bench_tb_pkg.sv",
      "build/niort_ecc_inject/src/tb/niort_ecc_tb.sv"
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
      "+test=saturate",
      "+test=inject"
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
