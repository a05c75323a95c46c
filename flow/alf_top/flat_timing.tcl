set_thread_count 4
set corner $::env(FLAT_CORNER)
set mode $::env(FLAT_MODE)
set stripes {u_stripe_0 u_stripe_1 u_stripe_2 u_stripe_3 u_stripe_4 u_stripe_5}

foreach lib $::env(FLAT_LIBS) {
  read_liberty $lib
}
read_verilog $::env(FLAT_STRIPE_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
link_design alf_top

# each copy of the partition takes its own parasitics under its instance name
read_spef $::env(FLAT_TOP_SPEF)
foreach stripe $stripes {
  if {[get_cells -quiet $stripe] eq ""} {
    error "flat: no instance $stripe"
  }
  read_spef -path $stripe $::env(FLAT_STRIPE_SPEF)
}

set ::clock_tree_built 1
set alf_mode $mode
source $::env(FLAT_SDC)
if {$::env(FLAT_EXTRA_SDC) ne ""} {
  source $::env(FLAT_EXTRA_SDC)
}
set_propagated_clock [all_clocks]

# the partition's memories have a typical view only and take twice the derate,
# as in the partition's own constraints
set memories [get_cells -hierarchical -filter "ref_name =~ fakeram*"]
if {[llength $memories] != 108} {
  error "flat: [llength $memories] memories found, not 108"
}
set_timing_derate -early 0.90 -cell_delay $memories
set_timing_derate -late 1.10 -cell_delay $memories

report_parasitic_annotation
report_checks -path_delay max -group_path_count 3 -format end
report_checks -path_delay min -group_path_count 3 -format end
report_checks -path_delay max -fields {slew cap} -digits 1
report_checks -path_delay min -fields {slew cap} -digits 1

# hold slack at the partitions' first pins behind their inputs, for the
# partition's input budgets
if {[info exists ::env(FLAT_SLACK_PINS)] && $::env(FLAT_SLACK_PINS) ne ""} {
  set pins_in [open $::env(FLAT_SLACK_PINS)]
  set out [open $::env(FLAT_SLACK_OUT) w]
  set count 0
  foreach line [split [read $pins_in] "\n"] {
    if {[llength $line] < 2} {
      continue
    }
    lassign $line port pin
    foreach stripe $stripes {
      set flat_pin [get_pins -quiet $stripe/$pin]
      if {$flat_pin eq ""} {
        error "flat: no pin $stripe/$pin"
      }
      puts $out [format "%s %s %s %s" $stripe $port $pin [get_property $flat_pin slack_min]]
      incr count
    }
  }
  close $pins_in
  close $out
  utl::info FLW 971 "flat: hold slack at $count partition pins written"
}

if {[info exists ::env(FLAT_ENDPOINTS_OUT)] && $::env(FLAT_ENDPOINTS_OUT) ne ""} {
  source [file join [file dirname [info script]] endpoint_slack.tcl]
  write_endpoint_slacks $::env(FLAT_ENDPOINTS_OUT) 0
}

set setup [worst_slack -max]
set hold [worst_slack -min]
set setup_tns [total_negative_slack -max]
set hold_tns [total_negative_slack -min]
utl::info FLW 940 [format "flat: %s %s setup WNS %.1f ps TNS %.1f ps, hold WNS %.1f ps TNS %.1f ps" \
  $mode $corner $setup $setup_tns $hold $hold_tns]
if {$setup < 0 || $hold < 0} {
  utl::warn FLW 942 "flat: slack missed in $mode at $corner"
} else {
  utl::info FLW 941 "flat: slack met in $mode at $corner"
}
