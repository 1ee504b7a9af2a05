{
  "top": "dir_slice",
  "files": [
    "rtl/dir_sram_256x128.sv",
    "rtl/dir_sram_256x64.sv",
    "rtl/dir_clock_gate.sv",
    "rtl/dir_sync.sv",
    "rtl/dir_reset_sync.sv",
    "rtl/dir_entry_ecc_encode.sv",
    "rtl/dir_entry_ecc_decode.sv",
    "rtl/dir_vector_ecc_encode.sv",
    "rtl/dir_vector_ecc_decode.sv",
    "rtl/dir_bank_way_check.sv",
    "rtl/dir_bank_match.sv",
    "rtl/dir_bank_sharer_decode.sv",
    "rtl/dir_bank_sharer_encode.sv",
    "rtl/dir_bank_victim_list.sv",
    "rtl/dir_bank_action.sv",
    "rtl/dir_bank_write_queue.sv",
    "rtl/dir_bank_vector_port.sv",
    "rtl/dir_bank_result_order.sv",
    "rtl/dir_bank_vector_wait.sv",
    "rtl/dir_bank.sv",
    "rtl/dir_overflow_port.sv",
    "rtl/dir_overflow_arbiter.sv",
    "rtl/dir_overflow_free_map.sv",
    "rtl/dir_overflow_claim.sv",
    "rtl/dir_overflow.sv",
    "rtl/dir_slice_input.sv",
    "rtl/dir_slice_credit.sv",
    "rtl/dir_slice_inflight.sv",
    "rtl/dir_slice_replay.sv",
    "rtl/dir_slice_dispatch.sv",
    "rtl/dir_slice_result_queue.sv",
    "rtl/dir_slice_arbiter.sv",
    "rtl/dir_slice_putack.sv",
    "rtl/dir_slice_output.sv",
    "rtl/dir_slice_error_counter.sv",
    "rtl/dir_slice_config.sv",
    "rtl/dir_slice_ring.sv",
    "rtl/dir_slice.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "ring_clk",
      "period_ns": 10,
      "target_ns": 10
    }
  ],
  "reset": {
    "port": "core_rst_n",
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
    "top": "dir_slice_tb",
    "files": [
      "tb/dir_slice_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "timescale": "1ns/1ps",
    "seconds": 39,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=races",
      "+test=buffer_full",
      "+test=replacement",
      "+test=putack",
      "+test=overflow",
      "+test=ecc +ring_period_ns=1.75",
      "+test=core_reset",
      "+test=ring_reset",
      "+test=starvation",
      "+test=random +seed=1"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/dir_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64",
    "dir_bank",
    "dir_overflow"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/dir_slice/config.mk",
    "sdc": [
      "flow/constraints/dir_slice.func.sdc",
      "flow/constraints/dir_slice.shift.sdc"
    ]
  },
  "goal": {
    "figure": "bench_requests_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
