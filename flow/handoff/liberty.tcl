set_thread_count $::env(THREADS)
foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_db $::env(DB)
read_sdc $::env(SDC)
read_spef $::env(SPEF)
report_parasitic_annotation

write_timing_model -library_name $::env(LEVEL)_$::env(CORNER) -cell_name $::env(LEVEL) $::env(LIB_OUT)
