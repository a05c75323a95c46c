# the repairs before routing keep MEMORY_HOLD_MARGIN ps more hold in hand at
# the memories' inputs than the SDC's 8 ps. Without it the worst hold at FF
# went from +11.7 ps at global routing to -7.2 ps once extracted, on the enable
# of the memory farthest west. The margin is taken off again before the stage
# writes its constraints.
proc memory_hold_margin {on} {
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend pins [get_pins [$inst getName]/clk]
    }
  }
  if {$on} {
    set_clock_uncertainty -hold [expr {8 + $::env(MEMORY_HOLD_MARGIN)}] $pins
  } else {
    unset_clock_uncertainty -hold $pins
  }
}
