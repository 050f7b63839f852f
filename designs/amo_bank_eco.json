{
  "top": "amo_bank",
  "files": [
    "build/eco/src/rtl/amo_pkg.sv",
    "build/eco/src/rtl/amo_bank_pkg.sv",
    "build/eco/src/rtl/amo_clock_gate.sv",
    "build/eco/src/rtl/amo_sram_128x64.sv",
    "build/eco/src/rtl/amo_int_op.sv",
    "build/eco/src/rtl/amo_fp32_add.sv",
    "build/eco/src/rtl/amo_combine_alu.sv",
    "build/eco/src/rtl/amo_return_alu.sv",
    "build/eco/src/rtl/amo_free_list.sv",
    "build/eco/src/rtl/amo_intake.sv",
    "build/eco/src/rtl/amo_order_table.sv",
    "build/eco/src/rtl/amo_park_pipe.sv",
    "build/eco/src/rtl/amo_park_store.sv",
    "build/eco/src/rtl/amo_replay_seq.sv",
    "build/eco/src/rtl/amo_bank.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 1.25, "target_ns": 1.25}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "bench": {
    "top": "salinas_amo_tb",
    "files": [
      "build/eco/src/rtl/amo_top_pkg.sv",
      "build/eco/src/rtl/amo_sync.sv",
      "build/eco/src/rtl/amo_reset_sync.sv",
      "build/eco/src/rtl/amo_out_queue.sv",
      "build/eco/src/rtl/amo_req_port.sv",
      "build/eco/src/rtl/amo_page_table.sv",
      "build/eco/src/rtl/amo_req_xbar.sv",
      "build/eco/src/rtl/amo_replay_arb.sv",
      "build/eco/src/rtl/amo_l2_rsp_path.sv",
      "build/eco/src/rtl/amo_ret_xbar.sv",
      "build/eco/src/rtl/amo_reg_bridge.sv",
      "build/eco/src/rtl/amo_reg_block.sv",
      "build/eco/src/rtl/salinas_amo.sv",
      "build/eco/src/tb/amo_tb_pkg.sv",
      "build/eco/src/tb/amo_tb_request.sv",
      "build/eco/src/tb/amo_tb_return.sv",
      "build/eco/src/tb/amo_tb_l2.sv",
      "build/eco/src/tb/amo_tb_mmu.sv",
      "build/eco/src/tb/amo_tb_csr.sv",
      "build/eco/src/tb/salinas_amo_tb.sv"
    ],
    "inc": ["build/eco/src/tb"],
    "data": ["tests/cases"],
    "seconds": 12,
    "timescale": "1ns/1ps",
    "instance": "dut.u_bank0",
    "plusargs": [
      "+test=workload",
      "+test=directed",
      "+test=pipeline",
      "+test=order",
      "+test=workload_refill +then=capacity,entry_reuse",
      "+test=refault",
      "+test=drain",
      "+test=reset_clk",
      "+test=reset_reg",
      "+test=reset_both",
      "+test=random +seed=1",
      "+test=random +seed=2"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/amo_model.py",
  "macros": ["fakeregfile_128x64"],
  "platform": "asap7",
  "flow": {"config": "flow/amo_bank/config.mk", "sdc": ["constraints/amo_bank.sdc"]},
  "goal": null,
  "lineage": {"kind": "own", "documents": []}
}
