# the repairs before routing keep MEMORY_HOLD_MARGIN ps more hold in hand at
# the memories' inputs than the SDC's 8 ps: the branch wires to the memories'
# clock pins came out up to 20 ps later once extracted than the global routes
# foretold, and the memories' 50 ps hold then failed at FF. The margin is taken
# off again before the stage writes its constraints.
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
