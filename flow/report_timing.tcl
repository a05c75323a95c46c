# timing of a saved stage with propagated clocks: setup at the slow corner,
# hold at both; parasitics from the placement, the global routes or SPEF
source [file join [file dirname [info script]] timing_session.tcl]
set reports $::env(REPORTS)
set stage $::env(STAGE)

# paths
report_checks -corner slow -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 > $reports/${stage}_setup.rpt
report_checks -corner slow -path_delay max -format end -group_path_count 200 > $reports/${stage}_setup_ends.rpt
report_checks -corner fast -path_delay min -group_path_count 20 -fields {slew cap fanout} -digits 1 > $reports/${stage}_hold_fast.rpt
report_checks -corner fast -path_delay min -format end -group_path_count 200 > $reports/${stage}_hold_fast_ends.rpt
report_checks -corner slow -path_delay min -group_path_count 20 -digits 1 > $reports/${stage}_hold_slow.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/${stage}_electrical.rpt

# cells that the repairs after the tree added
set block [ord::get_db_block]
set counts [dict create hold 0 macro_clock 0 clock 0]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[regexp {^hold[0-9]+$} $name]} {
    dict incr counts hold
  } elseif {[string match macro_clock_* $name]} {
    dict incr counts macro_clock
  } elseif {[string match clkbuf* $name]} {
    dict incr counts clock
  }
}

set summary [open $reports/${stage}_summary.txt w]
puts $summary "setup_wns_ps [format %.1f [worst_slack -corner slow -max]]"
puts $summary "setup_tns_ps [format %.1f [total_negative_slack -corner slow -max]]"
puts $summary "hold_wns_fast_ps [format %.1f [worst_slack -corner fast -min]]"
puts $summary "hold_tns_fast_ps [format %.1f [total_negative_slack -corner fast -min]]"
puts $summary "hold_wns_slow_ps [format %.1f [worst_slack -corner slow -min]]"
puts $summary "hold_buffers [dict get $counts hold]"
puts $summary "memory_clock_buffers [dict get $counts macro_clock]"
puts $summary "clock_tree_buffers [dict get $counts clock]"
puts $summary "cells [llength [$block getInsts]]"
close $summary
puts [exec cat $reports/${stage}_summary.txt]
