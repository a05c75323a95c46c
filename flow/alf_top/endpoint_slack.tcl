# hold slack at every endpoint of the top's own logic, one line a pin with
# its class: scan input, data input, clock gate enable, partition input or
# output port
proc write_endpoint_slacks {path {partition_pins 1}} {
  set out [open $path w]
  set count 0
  foreach pin [all_registers -data_pins] {
    set cell [get_cells -of_objects $pin]
    set ref [get_property $cell ref_name]
    set name [get_full_name $pin]
    set port [get_property $pin lib_pin_name]
    if {$ref eq "alf_stripe"} {
      continue
    } elseif {[string match SDFH* $ref]} {
      set class [expr {$port eq "SI" ? "scan" : ($port eq "SE" ? "enable" : "data")}]
    } elseif {[string match ICG* $ref]} {
      set class enable
    } else {
      set class data
    }
    puts $out "$class $name [get_property $pin slack_min]"
    incr count
  }
  if {$partition_pins} {
    foreach pin [get_pins -of_objects [get_cells -filter "ref_name == alf_stripe" *] -filter "direction == input"] {
      set name [get_full_name $pin]
      if {[regexp {/(core_clk|scan_en|test_mode)$} $name]} {
        continue
      }
      puts $out "partition $name [get_property $pin slack_min]"
      incr count
    }
  }
  foreach port [get_ports -filter "direction == output"] {
    puts $out "output [get_full_name $port] [get_property $port slack_min]"
    incr count
  }
  close $out
  utl::info FLW 975 "endpoints: $count hold slacks written to [file tail $path]"
}
