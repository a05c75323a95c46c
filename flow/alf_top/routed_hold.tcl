# hold slack at the top's endpoints on the sign-off run's netlist and
# extraction, with the partitions by their views, in one corner and mode
set_thread_count 4
foreach lib $::env(ROUTED_LIBS) {
  read_liberty $lib
}
read_verilog $::env(ROUTED_NETLIST)
link_design alf_top
read_spef $::env(ROUTED_SPEF)
set ::clock_tree_built 1
set alf_mode $::env(ROUTED_MODE)
source $::env(ROUTED_SDC)
set_propagated_clock [all_clocks]

source [file join [file dirname [info script]] endpoint_slack.tcl]
write_endpoint_slacks $::env(ROUTED_OUT)
utl::info FLW 976 [format "endpoints: routed %s %s worst hold %.1f ps" $alf_mode $::env(ROUTED_CORNER) [worst_slack -min]]
