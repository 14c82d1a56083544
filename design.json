{
  "top": "fde",
  "files": [
    "rtl/fde_pkg.sv",
    "rtl/fde.sv",
    "rtl/fde_bank_ram.sv",
    "rtl/fde_bank_rd_net.sv",
    "rtl/fde_bank_wr_net.sv",
    "rtl/fde_butterfly.sv",
    "rtl/fde_clock_gate.sv",
    "rtl/fde_booth_rows.sv",
    "rtl/fde_carry_save.sv",
    "rtl/fde_cmul.sv",
    "rtl/fde_ctrl.sv",
    "rtl/fde_demap.sv",
    "rtl/fde_engine.sv",
    "rtl/fde_framer.sv",
    "rtl/fde_llr_out.sv",
    "rtl/fde_passthru.sv",
    "rtl/fde_recip.sv",
    "rtl/fde_regs.sv",
    "rtl/fde_reset_sync.sv",
    "rtl/fde_sp_ram.sv",
    "rtl/fde_twiddle_rom.sv",
    "rtl/fde_weight.sv",
    "rtl/fde_weight_link.sv",
    "rtl/fde_weight_mul.sv",
    "rtl/fde_weight_mul_pair.sv",
    "rtl/fde_weight_normalise.sv",
    "rtl/fde_weight_sat.sv",
    "rtl/fde_weight_thresh.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.833,
      "target_ns": 0.833
    },
    {
      "port": "cfg_clk",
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
      "port": "cfg_rst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "fde_tb",
    "files": [
      "tb/fde_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=backtoback",
      "+test=reset_core",
      "+test=reset_cfg",
      "+test=reset_min +seed=1",
      "+test=reset_min +seed=2",
      "+test=noweights",
      "+test=modchange",
      "+test=headers",
      "+test=qpsk",
      "+test=framing",
      "+test=registers"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/fde_model.py",
  "macros": [
    "fakeregfile_128x64",
    "fakeram7_256x32",
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/fde_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_block_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
