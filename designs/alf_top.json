{
  "top": "alf_top",
  "files": [
    "rtl/alf_pkg.sv",
    "rtl/alf_async_fifo.sv",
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
    "rtl/alf_output_merge.sv",
    "rtl/alf_packer.sv",
    "rtl/alf_reset_pipe.sv",
    "rtl/alf_reset_sync.sv",
    "rtl/alf_rr_arbiter.sv",
    "rtl/alf_sample_buffer.sv",
    "rtl/alf_skid_buffer.sv",
    "rtl/alf_spine_pipe.sv",
    "rtl/alf_spine_slice.sv",
    "rtl/alf_sram_128x64.sv",
    "rtl/alf_sram_256x128.sv",
    "rtl/alf_sram_256x32.sv",
    "rtl/alf_stream_rx.sv",
    "rtl/alf_stripe.sv",
    "rtl/alf_sync.sv",
    "rtl/alf_top.sv",
    "rtl/alf_top_pipe_chain.sv",
    "rtl/alf_top_slice_chain.sv",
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
    },
    {
      "port": "fab_clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "fab_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "alf_top_tb",
    "files": [
      "tb/models/fakeram_256x128.sv",
      "tb/models/fakeram7_128x64.sv",
      "tb/models/fakeram7_256x32.sv",
      "tb/models/ICGx1_ASAP7_75t_R.sv",
      "tb/alf_tb_pkg.sv",
      "tb/alf_tb_source.sv",
      "tb/alf_top_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 28,
    "plusargs": [
      "+test=workload +case=workload",
      "+test=stream_stall +case=tall",
      "+test=fs_random +case=many_pictures +seed=1",
      "+test=fs_long +case=flat +seed=2",
      "+test=resets +case=flat +seed=3",
      "+test=basic +case=vb_activity",
      "+test=drift +case=drift",
      "+test=edge_resets +case=small +fab_period_ns=1.112 +seed=4",
      "+test=drift_random +case=mixed +seed=5"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/alf.py",
  "macros": [
    "alf_stripe",
    "fakeram_256x128",
    "fakeram7_128x64",
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/alf_top/config.mk",
    "sdc": []
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
