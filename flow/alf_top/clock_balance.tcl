# each partition's registers are clocked at its pin's arrival plus the
# insertion delay that its view gives (max_clock_tree_path); the report sets
# that against the mean arrival at the top's own core_clk registers, slow corner
proc rise_arrival {pin} {
  with_output_to_variable text [list report_arrival -scene slow -digits 3 $pin]
  if {![regexp {\(core_clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    return ""
  }
  expr {$late}
}

proc stripe_insertion {lib} {
  set handle [open $lib]
  set text [read $handle]
  close $handle
  if {![regexp {timing_type : max_clock_tree_path;\s*cell_rise\([^)]*\) \{\s*values\("([^"]+)"\)} $text -> values]} {
    error "cts: $lib gives no max_clock_tree_path"
  }
  # the entry for a 20 ps slew at the pin
  lindex [split $values ,] 3
}

proc report_partition_balance {} {
  set insertion [stripe_insertion $::env(TOP_STRIPE_SLOW_LIB)]
  set sum 0.0
  set count 0
  set low 1e9
  set high -1e9
  foreach pin [all_registers -edge_triggered -clock_pins] {
    set inst [sta::sta_to_db_inst [$pin instance]]
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    set arrival [rise_arrival [get_full_name $pin]]
    if {$arrival eq ""} {
      continue
    }
    set sum [expr {$sum + $arrival}]
    set low [expr {min($low, $arrival)}]
    set high [expr {max($high, $arrival)}]
    incr count
  }
  if {!$count} {
    error "cts: no core_clk register arrival found"
  }
  set mean [expr {$sum / $count}]
  utl::info FLW 930 "cts: $count top core_clk registers at [format %.1f $mean] ps mean, [format %.1f $low] to [format %.1f $high] ps; partition insertion [format %.1f $insertion] ps"
  foreach inst [get_cells -filter "ref_name == alf_stripe" *] {
    set name [get_full_name $inst]
    set at_pin [rise_arrival $name/core_clk]
    utl::info FLW 931 "cts: $name core_clk pin at [format %.1f $at_pin] ps, its registers at [format %.1f [expr {$at_pin + $insertion}]] ps, [format %+.1f [expr {$at_pin + $insertion - $mean}]] ps from the top's mean"
  }
}
