set_thread_count $::env(THREADS)
set corners {SS FF}

define_corners {*}$corners
foreach corner $corners {
  foreach lib $::env(LIBS_$corner) {
    read_liberty -corner $corner $lib
  }
}
read_verilog $::env(NETLIST)
link_design $::env(LEVEL)

# a cell that no Liberty file describes would be linked as an empty box
set masters {}
foreach instance [get_cells *] {
  dict set masters [get_property $instance ref_name] 1
}
foreach master [dict keys $masters] {
  if {[get_lib_cells -quiet */$master] eq ""} {
    error "handoff: no Liberty view of $master"
  }
}
foreach corner $corners {
  read_spef -corner $corner $::env(SPEF_$corner)
}
report_parasitic_annotation

# the repository's constraints measure the clock tree, so they are evaluated
# with it built, and the result is written as plain SDC
set ::clock_tree_built 1
read_sdc $::env(SDC)
if {[info exists ::env(SDC_OUT)]} {
  set_propagated_clock [all_clocks]
  write_sdc -digits 6 $::env(SDC_OUT)
}

check_setup -verbose -unconstrained_endpoints
foreach corner $corners {
  puts [format "handoff: %s %s %s setup %.3f ps hold %.3f ps" $::env(LEVEL) $::env(MODE) $corner \
    [worst_slack -max -corner $corner] [worst_slack -min -corner $corner]]
}
