{
  "top": "nakhodka_drm",
  "files": [
    "rtl/nakhodka_pkg.sv",
    "rtl/sync_2ff.sv",
    "rtl/sync_3ff.sv",
    "rtl/reset_sync.sv",
    "rtl/event_sync.sv",
    "rtl/clock_gate.sv",
    "rtl/delay_line.sv",
    "rtl/sram_512x32.sv",
    "rtl/sram_1024x8.sv",
    "rtl/apb_regs.sv",
    "rtl/desc_fifo.sv",
    "rtl/ingress.sv",
    "rtl/window_ctrl.sv",
    "rtl/combiner.sv",
    "rtl/gain_entry.sv",
    "rtl/gain_table.sv",
    "rtl/demapper.sv",
    "rtl/descrambler.sv",
    "rtl/symbol_path.sv",
    "rtl/llr_buffer.sv",
    "rtl/window_setup.sv",
    "rtl/derate_matcher.sv",
    "rtl/written_flags.sv",
    "rtl/soft_buffer.sv",
    "rtl/readout.sv",
    "rtl/soft_path.sv",
    "rtl/nakhodka_drm.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 12.5,
      "target_ns": 12.5
    },
    {
      "port": "pclk",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "nakhodka_drm_tb",
    "files": [
      "tb/nakhodka_drm_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 2,
    "plusargs": [
      "+test=workload",
      "+test=onesub_16qam,onesub_qpsk",
      "+test=b2b_blocks,short_after_long,latency_short_block",
      "+test=rv_sweep",
      "+test=r1_window_change",
      "+test=odd_rb +dec_stall_pct=30",
      "+test=faults +eq_gap_pct=10",
      "+test=random +eq_gap_pct=25 +dec_stall_pct=40 +seed=7",
      "+test=reset_core,reset_apb,flush_event",
      "+test=window_change_groups",
      "+test=reset_crossing",
      "+test=readout_overlap"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/nakhodka_model.py",
  "macros": [
    "sky130_sram_2kbyte_1rw1r_32x512_8",
    "sky130_sram_1kbyte_1rw1r_8x1024_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "re_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
