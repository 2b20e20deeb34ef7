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
  "bench": null,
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
