# worst slack of a routed database on its extraction: setup and hold at the
# slow and the fast corner with propagated clocks
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
define_corners slow fast
foreach {corner process} {slow SS fast FF} {
  foreach vt {RVT LVT} {
    foreach group {SIMPLE_${vt}_${process}_nldm_211120.lib.gz AO_${vt}_${process}_nldm_211120.lib.gz
                   OA_${vt}_${process}_nldm_211120.lib.gz INVBUF_${vt}_${process}_nldm_220122.lib.gz
                   SEQ_${vt}_${process}_nldm_220123.lib} {
      read_liberty -corner $corner $lib_dir/asap7sc7p5t_[subst $group]
    }
  }
  foreach lib $::env(MACRO_LIBS_[string toupper $corner]) {
    read_liberty -corner $corner $lib
  }
}
read_db $::env(DB)
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
read_spef -corner slow $::env(SPEF)
read_spef -corner fast $::env(SPEF)

set reports $::env(REPORTS)
set stage $::env(STAGE)
report_checks -corner slow -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 > $reports/${stage}_setup_slow.rpt
report_checks -corner fast -path_delay min -group_path_count 10 -fields {slew cap fanout} -digits 1 > $reports/${stage}_hold_fast.rpt
report_checks -corner slow -path_delay min -group_path_count 10 -digits 1 > $reports/${stage}_hold_slow.rpt

set summary [open $reports/${stage}_summary.txt w]
foreach corner {slow fast} {
  puts $summary "setup_wns_${corner}_ps [format %.1f [worst_slack -corner $corner -max]]"
  puts $summary "setup_tns_${corner}_ps [format %.1f [total_negative_slack -corner $corner -max]]"
  puts $summary "hold_wns_${corner}_ps [format %.1f [worst_slack -corner $corner -min]]"
  puts $summary "hold_tns_${corner}_ps [format %.1f [total_negative_slack -corner $corner -min]]"
}
close $summary
puts [exec cat $reports/${stage}_summary.txt]
