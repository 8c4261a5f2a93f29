{
  "top": "ftnd_cluster",
  "files": [
    "rtl/common/ftnd_pkg.sv",
    "rtl/common/clock_gate.sv",
    "rtl/common/sync_2ff.sv",
    "rtl/common/reset_sync.sv",
    "rtl/top/axi_registers.sv",
    "rtl/top/bist_sequencer.sv",
    "rtl/top/clock_generator.sv",
    "rtl/top/clock_mux.sv",
    "rtl/top/coefficient_transfer.sv",
    "rtl/top/collector.sv",
    "rtl/top/column_registers.sv",
    "rtl/top/distributor.sv",
    "rtl/top/ftnd_cluster.sv",
    "rtl/top/reset_control.sv",
    "rtl/top/skid_buffer.sv",
    "rtl/top/spine.sv",
    "rtl/top/tap_controller.sv",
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
    },
    {
      "port": "axi_clk",
      "period_ns": 2.0,
      "target_ns": 2.0
    },
    {
      "port": "tck",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "axi_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "tap_trst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "ftnd_cluster_tb",
    "files": [
      "tb/ftnd_cluster_tb.sv"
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
      "+test=idle_commit",
      "+test=reset +seed=4",
      "+test=axi_reset",
      "+test=tap_reset",
      "+test=axi",
      "+test=mbist",
      "+test=test_mode"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/detector.py",
  "macros": [
    "fakeram_256x64",
    "fakeram7_64x28",
    "ftnd_part"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.mk",
    "sdc": [
      "constraints/ftnd_cluster/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_llrs_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
