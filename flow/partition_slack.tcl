# hold slack at the first pins behind each data input of the routed partition
# and at the cells that drive its outputs, timed alone with its own
# constraints in one mode and corner; the minimum input delay is set to 0
# here, so each slack is the path's own
set_thread_count 4
foreach lib $::env(SLACK_LIBS) {
  read_liberty $lib
}
read_verilog $::env(SLACK_NETLIST)
link_design alf_stripe
read_spef $::env(SLACK_SPEF)

set ::clock_tree_built 1
set alf_mode $::env(SLACK_MODE)
source $::env(SLACK_SDC)
set_propagated_clock [all_clocks]
set_input_delay {*}$outside -min 0 $inputs

set skipped {core_clk scan_en test_mode}
set out [open $::env(SLACK_OUT) w]
set count 0
foreach port [get_ports -filter "direction == input"] {
  set name [get_full_name $port]
  if {[lsearch -exact $skipped $name] >= 0 || [string match scan_in* $name]} {
    continue
  }
  foreach pin [get_pins -quiet -of_objects [get_nets -quiet $name] -filter "direction == input"] {
    set slack [get_property $pin slack_min]
    puts $out [format "%s %s %s" $name [get_full_name $pin] $slack]
    incr count
  }
}

# the same at the cells that drive the outputs, against a minimum output
# delay of 0
foreach port [get_ports -filter "direction == output"] {
  set name [get_full_name $port]
  if {[string match scan_out* $name]} {
    continue
  }
  foreach pin [get_pins -quiet -of_objects [get_nets -quiet $name] -filter "direction == output"] {
    puts $out [format "%s %s %s" $name [get_full_name $pin] [get_property $pin slack_min]]
    incr count
  }
}
close $out
utl::info FLW 970 "budget: $count pins behind the partition's inputs and ahead of its outputs, $alf_mode at $::env(SLACK_CORNER)"
