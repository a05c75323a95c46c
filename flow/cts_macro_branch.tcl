# each memory clock pin gets a branch of its own: an end buffer at the row
# nearest the pin, fed from a point of the register tree whose arrival puts
# the pin about MACRO_CLOCK_LEAD ps ahead of the mean register arrival at the
# slow corner
set block [ord::get_db_block]
set ::macro_unit [expr {double([$block getDbUnitsPerMicron])}]
set lead $::env(MACRO_CLOCK_LEAD)
set end_master BUFx8_ASAP7_75t_R
set feeder_master BUFx12f_ASAP7_75t_R

if {![info exists ::macro_clock_pins] || ![llength $::macro_clock_pins]} {
  error "cts: no memory clock pins were taken off before the tree"
}

# midway between early and late arrival of the rising edge, slow corner
proc rise_arrival {pin} {
  with_output_to_variable text [list report_arrival -scene slow -digits 6 $pin]
  if {![regexp {\(core_clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "cts: no rising core_clk arrival at $pin"
  }
  expr {($early + $late) / 2}
}

proc centre_of {box} {
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc register_mean {} {
  set sum 0.0
  set count 0
  foreach pin [all_registers -edge_triggered -clock_pins] {
    if {[[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} {
      continue
    }
    set sum [expr {$sum + [rise_arrival [get_full_name $pin]]}]
    incr count
  }
  expr {$sum / $count}
}

# the register tree: every buffer and inverter reached from the clock port,
# each with whether the clock at its input is inverted
set tree {}
set frontier [list [list [[$block findBTerm core_clk] getNet] 0]]
while {[llength $frontier]} {
  lassign [lindex $frontier 0] net inverted
  set frontier [lrange $frontier 1 end]
  foreach term [$net getITerms] {
    set inst [$term getInst]
    set master [[$inst getMaster] getName]
    if {[$term isInputSignal] && [regexp {^(BUF|INV|CKINV)} $master]} {
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL"} {
        lappend tree [list $inst $inverted]
        lappend frontier [list $output [expr {$inverted != [regexp {^(INV|CKINV)} $master]}]]
      }
    }
  }
}
if {[llength $tree] < 2} {
  error "cts: the register tree has [llength $tree] cells"
}

# taps are the input pins of the tree's cells where the clock is not
# inverted, each a point on the net above; the port net is left alone, since
# its load moves every register
proc tree_taps {tree} {
  set taps {}
  foreach item [lrange $tree 1 end] {
    lassign $item inst inverted
    if {$inverted} {
      continue
    }
    set input [$inst findITerm A]
    lassign [centre_of [$input getBBox]] x y
    lappend taps [list [$input getNet] [rise_arrival [$inst getName]/A] $x $y]
  }
  return $taps
}

proc nearest_row_point {block x y} {
  set best {}
  set best_distance 1e18
  foreach row [$block getRows] {
    set box [$row getBBox]
    set px [expr {min(max($x, [$box xMin]), [$box xMax] - 2 * $::macro_unit)}]
    set py [expr {min(max($y, [$box yMin]), [$box yMax] - 1)}]
    set distance [expr {abs($px - $x) + abs($py - $y)}]
    if {$distance < $best_distance} {
      set best [list $px $py]
      set best_distance $distance
    }
  }
  return $best
}

set_propagated_clock [all_clocks]
estimate_parasitics -placement
set register_arrival [register_mean]
set aim [expr {$register_arrival - $lead}]
utl::info FLW 911 "cts: registers at [format %.1f $register_arrival] ps, memory clock pins aimed at [format %.1f $aim] ps"
set taps [tree_taps $tree]

# a branch is a feeder at its tap, which keeps the long wire off the tree
# net, and an end buffer at the row nearest the pin
proc hang_branch {name tap index x y} {
  set block [ord::get_db_block]
  set term [[$block findInst $name] findITerm clk]
  $term connect [lindex $tap 0]
  insert_buffer -buffer_cell $::macro_end_master -load_pins [list $name/clk] \
    -location [list [expr {$x / $::macro_unit}] [expr {$y / $::macro_unit}]] \
    -buffer_name macro_clock_end_$index -net_name macro_clock_end_$index
  set end [[[$term getNet] getFirstOutput] getInst]
  set end_input [$end findITerm A]
  insert_buffer -buffer_cell $::macro_feeder_master -load_pins [list [$end getName]/A] \
    -location [list [expr {[lindex $tap 2] / $::macro_unit}] [expr {[lindex $tap 3] / $::macro_unit}]] \
    -buffer_name macro_clock_feed_$index -net_name macro_clock_feed_$index
  set feeder [[[$end_input getNet] getFirstOutput] getInst]
  if {[[$end getMaster] getName] ne $::macro_end_master || [[$feeder getMaster] getName] ne $::macro_feeder_master} {
    error "cts: the branch of $name lacks its buffers"
  }
  list $name $end $feeder
}

proc distance_um {ax ay bx by} {
  expr {(abs($ax - $bx) + abs($ay - $by)) / $::macro_unit}
}

# arrival at the pin for a tap: the tap's own, the end stage as measured, and
# the feeder with its wire as a cell delay plus a delay per micron
proc pick_tap {taps aim end_delay x y} {
  set best {}
  set best_cost 1e9
  foreach tap $taps {
    lassign $tap net arrival tap_x tap_y
    set distance [distance_um $tap_x $tap_y $x $y]
    set expected [expr {$arrival + $end_delay + $::feeder_delay + $::feeder_per_um * $distance}]
    set cost [expr {abs($expected - $aim) + 0.15 * $distance}]
    if {$cost < $best_cost} {
      set best $tap
      set best_cost $cost
    }
  }
  return $best
}

set ::macro_end_master $end_master
set ::macro_feeder_master $feeder_master
set ::feeder_delay 20.0
set ::feeder_per_um 0.5
set branches {}

foreach name $::macro_clock_pins {
  set term [[$block findInst $name] findITerm clk]
  lassign [centre_of [$term getBBox]] pin_x pin_y
  lassign [nearest_row_point $block $pin_x $pin_y] x y
  set end_delay [expr {25.0 + 0.6 * [distance_um $pin_x $pin_y $x $y]}]
  set tap [pick_tap $taps $aim $end_delay $x $y]
  lappend branches [hang_branch $name $tap [llength $branches] $x $y]
}
detailed_placement
estimate_parasitics -placement

# measure each stage, fit the feeder's delay per micron, and move feeders
# whose arrival misses the aim by more than 5 ps to a better tap
for {set pass 0} {$pass < 8} {incr pass} {
  set register_arrival [register_mean]
  set aim [expr {$register_arrival - $lead}]
  set taps [tree_taps $tree]
  set misses 0
  set sum_distance 0.0
  set sum_delay 0.0
  set measured {}
  foreach branch $branches {
    lassign $branch name end feeder
    set at_pin [rise_arrival $name/clk]
    set at_end [rise_arrival [$end getName]/A]
    set at_feeder [rise_arrival [$feeder getName]/A]
    lassign [centre_of [$end getBBox]] end_x end_y
    lassign [centre_of [$feeder getBBox]] feeder_x feeder_y
    set distance [distance_um $feeder_x $feeder_y $end_x $end_y]
    set sum_distance [expr {$sum_distance + $distance}]
    set sum_delay [expr {$sum_delay + $at_end - $at_feeder - $::feeder_delay}]
    lappend measured [list $branch [expr {$at_pin - $at_end}] [expr {$at_pin - $aim}] $end_x $end_y]
  }
  set ::feeder_per_um [expr {max(0.05, $sum_delay / max(1.0, $sum_distance))}]
  utl::info FLW 913 "cts: pass $pass, feeder wire [format %.3f $::feeder_per_um] ps/um, misses [lmap item $measured {format %.0f [lindex $item 2]}]"
  foreach item $measured {
    lassign $item branch end_delay error end_x end_y
    if {abs($error) <= 5.0} {
      continue
    }
    incr misses
    lassign $branch name end feeder
    set tap [pick_tap $taps $aim $end_delay $end_x $end_y]
    set input [$feeder findITerm A]
    if {[lindex $tap 0] ne [$input getNet]} {
      $input disconnect
      $input connect [lindex $tap 0]
    }
    $feeder setLocation [expr {int([lindex $tap 2])}] [expr {int([lindex $tap 3])}]
  }
  if {!$misses} {
    break
  }
  detailed_placement
  estimate_parasitics -placement
}

# the taps leave misses of up to about 30 ps; the end buffer's size takes up
# the rest, a step at a time (the feeder keeps its size, so that the tree net
# sees the same small load)
set sizes {BUFx2 BUFx3 BUFx4 BUFx5 BUFx6f BUFx8 BUFx10 BUFx12f BUFx16f BUFx24}
set db [ord::get_db]
for {set pass 0} {$pass < 12} {incr pass} {
  set register_arrival [register_mean]
  set aim [expr {$register_arrival - $lead}]
  set changed 0
  foreach branch $branches {
    lassign $branch name end feeder
    set error [expr {[rise_arrival $name/clk] - $aim}]
    if {abs($error) <= 5.0} {
      continue
    }
    set size [regsub {_ASAP7_75t_R$} [[$end getMaster] getName] {}]
    set index [expr {[lsearch -exact $sizes $size] + ($error > 0 ? 1 : -1)}]
    if {$index >= 0 && $index < [llength $sizes]} {
      $end swapMaster [$db findMaster [lindex $sizes $index]_ASAP7_75t_R]
      incr changed
    }
  }
  if {!$changed} {
    break
  }
  estimate_parasitics -placement
}
detailed_placement
estimate_parasitics -placement

set register_arrival [register_mean]
foreach branch $branches {
  lassign $branch name end feeder
  set arrival [rise_arrival $name/clk]
  lassign [centre_of [$end getBBox]] end_x end_y
  lassign [centre_of [$feeder getBBox]] feeder_x feeder_y
  utl::info FLW 912 [format "cts: %s clk at %.1f ps, %.1f ps ahead of the registers, feeder %.0f um from its end buffer" \
    $name $arrival [expr {$register_arrival - $arrival}] [distance_um $feeder_x $feeder_y $end_x $end_y]]
}
