{
  "top": "rbm_bank",
  "files": [
    "rtl/rbm_pkg.sv",
    "rtl/rbm_secded_pkg.sv",
    "rtl/rbm_sram_256x64.sv",
    "rtl/rbm_clock_gate.sv",
    "rtl/rbm_secded_enc.sv",
    "rtl/rbm_secded_dec.sv",
    "rtl/rbm_bank_slot_decode.sv",
    "rtl/rbm_bank_table.sv",
    "rtl/rbm_bank_freelist.sv",
    "rtl/rbm_bank_free.sv",
    "rtl/rbm_bank_store.sv",
    "rtl/rbm_bank.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.176,
      "target_ns": 1.176
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [],
  "bench": {
    "top": "rbm_tb",
    "files": [
      "rtl/rbm_adm_input.sv",
      "rtl/rbm_adm_pending.sv",
      "rtl/rbm_adm_lookup.sv",
      "rtl/rbm_adm_decide.sv",
      "rtl/rbm_adm_return.sv",
      "rtl/rbm_retry_queue.sv",
      "rtl/rbm_retry_control.sv",
      "rtl/rbm_retry_engine.sv",
      "rtl/rbm_admission.sv",
      "rtl/rbm_reset_regs.sv",
      "rtl/rbm_free_input.sv",
      "rtl/rbm_free_router.sv",
      "rtl/rbm_release_merge.sv",
      "rtl/rbm_release_fifo.sv",
      "rtl/rbm_regs.sv",
      "rtl/rbm_axi_slave.sv",
      "rtl/rbm_top.sv",
      "tb/rbm_tb_pkg.sv",
      "model/rbm_ref_pkg.sv",
      "tb/rbm_tb.sv"
    ],
    "inc": [],
    "instance": "dut.u_bank0",
    "plusargs": [
      "+test=workload",
      "+test=conflict",
      "+test=nack",
      "+test=review",
      "+test=storm",
      "+test=errors",
      "+test=resets",
      "+test=registers",
      "+test=findings",
      "+test=random +seed=1",
      "+test=random +seed=2"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/spec.rst",
  "model": "model/rbm_ref_pkg.sv",
  "macros": [
    {
      "name": "fakeram_256x64",
      "model": "tb/models/fakeram_256x64.sv"
    }
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/rbm_bank/config.mk",
    "sdc": [
      "flow/sdc/rbm_bank.sdc"
    ]
  },
  "goal": {
    "figure": "placed_cells",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
