# hold slack at the top's endpoints as the flow's repairs see them: a saved
# stage in one corner and mode, with parasitics from the placement or from
# the global routes
set_thread_count 4
foreach lib $::env(STAGE_LIBS) {
  read_liberty $lib
}
read_db $::env(STAGE_DB)
set ::clock_tree_built 1
set alf_mode $::env(STAGE_MODE)
read_sdc $::env(STAGE_SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
if {$::env(STAGE_PARASITICS) eq "placement"} {
  estimate_parasitics -placement
} else {
  read_guides $::env(STAGE_GUIDES)
  estimate_parasitics -global_routing
}

source [file join [file dirname [info script]] endpoint_slack.tcl]
write_endpoint_slacks $::env(STAGE_OUT)
utl::info FLW 976 [format "endpoints: %s %s %s worst hold %.1f ps" $::env(STAGE_PARASITICS) $alf_mode \
  $::env(STAGE_CORNER) [worst_slack -min]]
