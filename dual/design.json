{
  "top": "sse_engine_dual",
  "files": [
    "rtl/ahb_regs.sv",
    "rtl/alias_sampler.sv",
    "rtl/bank_mux.sv",
    "rtl/base2_logit.sv",
    "rtl/beat_sum.sv",
    "rtl/bf16_exp2.sv",
    "rtl/bf16_lane.sv",
    "rtl/cdc_handshake.sv",
    "rtl/clock_gate.sv",
    "rtl/core_control.sv",
    "rtl/dot_stream.sv",
    "rtl/exp2_frac.sv",
    "rtl/exp2_table.sv",
    "rtl/fixed_to_fp32.sv",
    "rtl/fp32_add.sv",
    "rtl/fp32_round.sv",
    "rtl/gather_sched.sv",
    "rtl/grad_out.sv",
    "rtl/grad_pass.sv",
    "rtl/leading_zeros.sv",
    "rtl/log2_frac.sv",
    "rtl/log2_table.sv",
    "rtl/logit_buffer.sv",
    "rtl/lse_unit.sv",
    "rtl/query_in.sv",
    "rtl/refill_in.sv",
    "rtl/reorder.sv",
    "rtl/reset_sync.sv",
    "rtl/sram_256x128.sv",
    "rtl/sram_256x64.sv",
    "rtl/state_log2.sv",
    "rtl/sync_2ff.sv",
    "rtl/xorshift64.sv",
    "dual/rtl/sse_engine_dual.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "fabric_clk",
      "period_ns": 2.5,
      "target_ns": 2.5
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "fabric_rst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "sse_engine_tb",
    "files": [
      "dual/bench/sse_engine_shell.sv",
      "tb/sse_engine_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=refill",
      "+test=backpressure",
      "+test=errors",
      "+test=masking",
      "+test=reset_core",
      "+test=reset_fabric",
      "+test=reset_both",
      "+test=seed",
      "+test=extremes"
    ],
    "timescale": "1ns/1ps",
    "instance": "dut.u_dual"
  },
  "spec": "doc/plan.rst",
  "model": "model/sse_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "dual/flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_query",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
