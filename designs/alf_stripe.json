{
  "top": "alf_stripe",
  "files": [
    "rtl/alf_pkg.sv",
    "rtl/alf_ccalf_filter.sv",
    "rtl/alf_cfg_decode.sv",
    "rtl/alf_chroma_filter.sv",
    "rtl/alf_classifier.sv",
    "rtl/alf_clock_gate.sv",
    "rtl/alf_lb_column.sv",
    "rtl/alf_lb_fetch.sv",
    "rtl/alf_lb_halo_write.sv",
    "rtl/alf_lb_sequencer.sv",
    "rtl/alf_lb_write.sv",
    "rtl/alf_line_buffer.sv",
    "rtl/alf_luma_filter.sv",
    "rtl/alf_skid_buffer.sv",
    "rtl/alf_sram_128x64.sv",
    "rtl/alf_sram_256x128.sv",
    "rtl/alf_sram_256x32.sv",
    "rtl/alf_stripe.sv",
    "rtl/alf_win_cc_select.sv",
    "rtl/alf_win_chroma_select.sv",
    "rtl/alf_win_clip_pair.sv",
    "rtl/alf_win_fetch.sv",
    "rtl/alf_win_luma_select.sv",
    "rtl/alf_window.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "alf_stripe_tb",
    "files": [
      "tb/models/fakeram_256x128.sv",
      "tb/models/fakeram7_128x64.sv",
      "tb/models/fakeram7_256x32.sv",
      "tb/models/ICGx1_ASAP7_75t_R.sv",
      "tb/alf_tb_pkg.sv",
      "tb/alf_tb_source.sv",
      "tb/alf_stripe_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 7,
    "plusargs": [
      "+test=basic +case=basic",
      "+test=h224 +case=h224",
      "+test=heights +case=heights",
      "+test=flat +case=flat",
      "+test=many_pictures +case=many_pictures",
      "+test=stalls +case=pads +seed=1",
      "+test=hold_long +case=h256 +seed=2",
      "+test=halo_wait +case=vb_sets",
      "+test=max_rate +case=workload",
      "+test=reset +case=vb_sets +seed=3",
      "+test=wide +case=wide",
      "+test=three +case=three"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/alf.py",
  "macros": [
    "fakeram_256x128",
    "fakeram7_128x64",
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/alf_stripe/config.mk",
    "sdc": []
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
