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

# each group of the top's clock distribution against the partitions at SS
# and FF: the mean arrival of the registers below its tap, through buffers
# and at most one clock gate, and the partitions' registers at their pins'
# mean arrival plus the views' insertion
proc scene_arrival {scene pin} {
  with_output_to_variable text [list report_arrival -scene $scene -digits 3 $pin]
  if {![regexp {\((core_clk|fab_clk) \^\) r ([-0-9.]+):([-0-9.]+)} $text -> clock early late]} {
    return ""
  }
  expr {($early + $late) / 2.0}
}

proc group_registers {driver} {
  set registers {}
  set frontier [list [[$driver findITerm Y] getNet]]
  while {[llength $frontier]} {
    set net [lindex $frontier 0]
    set frontier [lrange $frontier 1 end]
    foreach term [$net getITerms] {
      if {![$term isInputSignal]} {
        continue
      }
      set inst [$term getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^BUF} $master]} {
        lappend frontier [[$inst findITerm Y] getNet]
      } elseif {[string match ICG* $master] && [$term getMTerm] ne "NULL" && [[$term getMTerm] getName] eq "CLK"} {
        lappend frontier [[$inst findITerm GCLK] getNet]
      } elseif {[regexp {^(SDFH|DFF)} $master] && ![string match spare_* [$inst getName]]} {
        lappend registers "[$inst getName]/CLK"
      }
    }
  }
  return $registers
}

proc report_group_balance {} {
  set partition {}
  foreach scene {slow fast} lib [list $::env(TOP_STRIPE_SLOW_LIB) $::env(TOP_STRIPE_FAST_LIB)] {
    set sum 0.0
    set pins [get_cells -filter "ref_name == alf_stripe" *]
    foreach inst $pins {
      set sum [expr {$sum + [scene_arrival $scene [get_full_name $inst]/core_clk]}]
    }
    lappend partition [expr {$sum / [llength $pins] + [view_insertion $lib]}]
  }
  utl::info FLW 934 [format "clock: partition registers at %.1f / %.1f ps at SS / FF" {*}$partition]
  foreach inst [[ord::get_db_block] getInsts] {
    if {![regexp {^clock_(unit|fab_tap)} [$inst getName]]} {
      continue
    }
    set registers [group_registers $inst]
    set means {}
    foreach scene {slow fast} {
      set sum 0.0
      set count 0
      set low 1e9
      set high -1e9
      foreach pin $registers {
        set arrival [scene_arrival $scene $pin]
        if {$arrival eq ""} {
          continue
        }
        set sum [expr {$sum + $arrival}]
        set low [expr {min($low, $arrival)}]
        set high [expr {max($high, $arrival)}]
        incr count
      }
      if {!$count} {
        error "clock: no register arrival below [$inst getName]"
      }
      lappend means [expr {$sum / $count}] $low $high
    }
    lassign $means ss ss_low ss_high ff ff_low ff_high
    utl::info FLW 935 [format "clock: %s, %d registers at %.1f ps (%.1f to %.1f) at SS, %+.1f from the partitions; %.1f ps (%.1f to %.1f) at FF, %+.1f" \
      [$inst getName] [llength $registers] $ss $ss_low $ss_high [expr {$ss - [lindex $partition 0]}] $ff $ff_low $ff_high [expr {$ff - [lindex $partition 1]}]]
  }
}
