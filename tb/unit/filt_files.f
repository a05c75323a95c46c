rtl/alf_pkg.sv
rtl/alf_clock_gate.sv
tb/models/ICGx1_ASAP7_75t_R.sv
rtl/alf_win_clip_pair.sv
rtl/alf_win_luma_select.sv
rtl/alf_win_chroma_select.sv
rtl/alf_win_cc_select.sv
rtl/alf_win_fetch.sv
rtl/alf_classifier.sv
rtl/alf_luma_filter.sv
rtl/alf_chroma_filter.sv
rtl/alf_ccalf_filter.sv
rtl/alf_window.sv
tb/unit/filt_window_tb.sv
