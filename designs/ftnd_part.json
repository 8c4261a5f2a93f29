{
  "top": "ftnd_part",
  "files": [
    "rtl/common/ftnd_pkg.sv",
    "rtl/part/ftnd_acs_backward.sv",
    "rtl/part/ftnd_acs_forward.sv",
    "rtl/part/ftnd_branch_metric.sv",
    "rtl/part/ftnd_canceller.sv",
    "rtl/part/ftnd_coef.sv",
    "rtl/part/ftnd_egress.sv",
    "rtl/part/ftnd_engine.sv",
    "rtl/part/ftnd_ingress.sv",
    "rtl/part/ftnd_llr1_arbiter.sv",
    "rtl/part/ftnd_llr_unit.sv",
    "rtl/part/ftnd_mbist.sv",
    "rtl/part/ftnd_normalize.sv",
    "rtl/part/ftnd_part.sv",
    "rtl/part/ftnd_sample_reader.sv",
    "rtl/part/ftnd_scheduler.sv",
    "rtl/part/ftnd_soft_map.sv",
    "rtl/part/sram_256x64.sv",
    "rtl/part/sram_64x28.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "ftnd_part_tb",
    "files": [
      "tb/ftnd_part_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=sustained",
      "+test=stalls +seed=1",
      "+test=stalls +seed=2",
      "+test=bursts +seed=3",
      "+test=commit",
      "+test=reset +seed=4",
      "+test=mbist",
      "+test=s1 +seed=1",
      "+test=s1 +seed=2 +case=corner",
      "+test=stalls +seed=3 +case=corner2"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/detector.py",
  "macros": [
    "fakeram_256x64",
    "fakeram7_64x28"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.mk",
    "sdc": [
      "constraints/ftnd_part/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_256_llrs",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
