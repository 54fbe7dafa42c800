{
  "top": "frondelite_sf",
  "files": [
    "rtl/fsf_sync.v",
    "rtl/fsf_reset_sync.v",
    "rtl/fsf_clock_gate.v",
    "rtl/fsf_sram_256x64.v",
    "rtl/fsf_sram_64x256.v",
    "rtl/fsf_ecc_encode.v",
    "rtl/fsf_ecc_syndrome.v",
    "rtl/fsf_ecc_decode.v",
    "rtl/fsf_bank.v",
    "rtl/fsf_skid.v",
    "rtl/fsf_ingress.v",
    "rtl/fsf_tracker.v",
    "rtl/fsf_serializer.v",
    "rtl/fsf_checker.v",
    "rtl/fsf_egress.v",
    "rtl/fsf_metal_id.v",
    "rtl/fsf_csr.v",
    "rtl/frondelite_sf.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    },
    {
      "port": "reg_clk",
      "period_ns": 8.0,
      "target_ns": 8.0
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
    "top": "frondelite_sf_tb",
    "files": [
      "tb/fsf_reference.sv",
      "tb/fsf_tb_agents.sv",
      "tb/fsf_tb_control.sv",
      "tb/fsf_tb_steps.sv",
      "tb/fsf_tb_tests_traffic.sv",
      "tb/fsf_tb_tests_review.sv",
      "tb/fsf_tb_tests_limits.sv",
      "tb/fsf_tb_tests_second.sv",
      "tb/fsf_tb_tests_security.sv",
      "tb/fsf_tb_tests_reset.sv",
      "tb/fsf_tb_tests_mixed.sv",
      "tb/fsf_tb_tests_models.sv",
      "tb/fsf_tb_tests_rules.sv",
      "tb/fsf_tb_tests_registers.sv",
      "tb/fsf_tb_tests_structures.sv",
      "tb/frondelite_sf_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=latency +seed=1",
      "+test=workload +seed=1",
      "+test=review +seed=1",
      "+test=limits +seed=2",
      "+test=second +seed=3",
      "+test=security +seed=4",
      "+test=reset_single +seed=5",
      "+test=reset_register +seed=6",
      "+test=mixed +seed=7",
      "+test=mixed +seed=8",
      "+test=models +seed=9",
      "+test=structures +seed=10"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "tb/fsf_reference.sv",
  "macros": [
    "fakeram_256x64",
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "flow/constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_write_gbps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
