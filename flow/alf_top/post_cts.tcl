source [file join [file dirname [info script]] .. spare_clocks.tcl]
spare_clocks_attach
source [file join [file dirname [info script]] scan_restitch.tcl]

# port budgets against the built trees, then setup and hold repair
set ::clock_tree_built 1
read_sdc $::env(TOP_FLOW_SDC)
set_propagated_clock [all_clocks]
source [file join [file dirname [info script]] port_band.tcl]
lassign [apply_port_band 0] core_count fab_count
utl::info FLW 938 "cts: $core_count core_clk and $fab_count fab_clk inputs timed the band of $::port_band_ps ps earlier for hold"
estimate_parasitics -placement
source [file join [file dirname [info script]] clock_balance.tcl]
if {$::env(TOP_CLOCK_TRUNK)} {
  source [file join [file dirname [info script]] clock_unit_balance.tcl]
  balance_units
}
report_partition_balance
if {$::env(TOP_CLOCK_TRUNK)} {
  report_group_balance
}

repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_partition_balance
if {$::env(TOP_CLOCK_TRUNK)} {
  report_group_balance
}
report_worst_slack -max
report_worst_slack -min
