# The distribution's taps and clock gates differ in the wire and the
# registers they drive, so their registers' mean arrivals differ after the
# leaf level is built. Each pass routes the design globally, and sizes every
# driver one step, or puts a delay buffer ahead of it, toward the groups'
# median, until their mean arrivals at SS lie within twice
# CLOCK_BALANCE_TOLERANCE ps.
set block [ord::get_db_block]
set db [ord::get_db]

proc balance_arrival {pin} {
  with_output_to_variable text [list report_arrival -scene slow -digits 6 $pin]
  if {![regexp {\(core_clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "clock: no rising core_clk arrival at $pin"
  }
  expr {($early + $late) / 2}
}

# the registers below a driver, through buffers and at most one gate
proc balance_registers {driver} {
  set registers {}
  set output [expr {[string match ICG* [[$driver getMaster] getName]] ? "GCLK" : "Y"}]
  set frontier [list [[$driver findITerm $output] getNet]]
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
      } elseif {[regexp {^(SDFH|DFF)} $master] && ![string match spare_* [$inst getName]]} {
        lappend registers "[$inst getName]/CLK"
      }
    }
  }
  return $registers
}

# mean arrival of up to 48 registers spread over the group
proc balance_mean {registers} {
  set step [expr {max(1, [llength $registers] / 48)}]
  set sum 0.0
  set count 0
  for {set index 0} {$index < [llength $registers]} {incr index $step} {
    set sum [expr {$sum + [balance_arrival [lindex $registers $index]]}]
    incr count
  }
  expr {$sum / $count}
}

proc balance_size {inst error sizes suffix} {
  set size [regsub "_ASAP7_75t_$suffix\$" [[$inst getMaster] getName] {}]
  set index [expr {[lsearch -exact $sizes $size] + ($error > 0 ? 1 : -1)}]
  if {$index < 0 || $index >= [llength $sizes]} {
    return 0
  }
  $inst setDoNotTouch 0
  $inst swapMaster [[ord::get_db] findMaster [lindex $sizes $index]_ASAP7_75t_$suffix]
  $inst setDoNotTouch 1
  return 1
}

set buffer_sizes {BUFx4 BUFx5 BUFx6f BUFx8 BUFx10 BUFx12f BUFx16f BUFx24}
set gate_sizes {ICGx4 ICGx5}
set delay_sizes {BUFx2 BUFx3 BUFx4 BUFx5 BUFx6f BUFx8 BUFx10 BUFx12f}
set tolerance $::env(CLOCK_BALANCE_TOLERANCE)

set groups [dict create]
foreach tap $::clock_distribution_taps {
  dict set groups $tap [balance_registers $tap]
}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    dict set groups $inst [balance_registers $inst]
  }
}
set ::balance_unit [expr {double([$block getDbUnitsPerMicron])}]
set ::clock_delay_count 0
set ways [dict create]

# the groups are timed on global routes, since on the placement estimate
# the gates' groups came out 5 to 10 ps earlier against the taps' than on
# the routed extraction (run record Clock distribution)
set_routing_layers -signal $::env(CLOCK_BALANCE_LAYERS)
source [file join [file dirname [info script]] route_layers.tcl]

set_propagated_clock [all_clocks]
for {set pass 0} {$pass < 20} {incr pass} {
  global_route -allow_congestion
  estimate_parasitics -global_routing
  set means [dict create]
  set total 0.0
  set count 0
  dict for {driver registers} $groups {
    set mean [balance_mean $registers]
    dict set means $driver $mean
    set total [expr {$total + $mean * [llength $registers]}]
    incr count [llength $registers]
  }
  set latest [tcl::mathfunc::max {*}[dict values $means]]
  set earliest [tcl::mathfunc::min {*}[dict values $means]]
  utl::info FLW 923 [format "clock: balance pass %d, registers' mean %.1f ps at SS, groups from %.1f to %.1f ps" \
    $pass [expr {$total / $count}] $earliest $latest]
  if {$pass == 0} {
    dict for {driver mean} $means {
      utl::info FLW 924 [format "clock: %s %s, %d registers at %.1f ps" [$driver getName] [[$driver getMaster] getName] \
        [llength [dict get $groups $driver]] $mean]
    }
  }
  if {$latest - $earliest <= 2 * $tolerance} {
    break
  }

  # each group is brought to the groups' median: a late one by a larger
  # driver or a smaller delay buffer ahead of it, an early one by a smaller
  # driver or, where that is not enough or not left, by a delay buffer
  set sorted [lsort -real [dict values $means]]
  set target [lindex $sorted [expr {[llength $sorted] / 2}]]
  set changed 0
  dict for {driver mean} $means {
    set error [expr {$mean - $target}]
    if {abs($error) <= $tolerance} {
      continue
    }

    # a group that has crossed the aim four times is left where it is,
    # since a step back would only cross it again
    set way [expr {$error > 0 ? 1 : -1}]
    if {[dict exists $ways $driver]} {
      lassign [dict get $ways $driver] last turns
      if {$last != $way} {
        incr turns
      }
      if {$turns > 4} {
        continue
      }
      dict set ways $driver [list $way $turns]
    } else {
      dict set ways $driver [list $way 0]
    }
    set gate [string match ICG* [[$driver getMaster] getName]]
    set sizes [expr {$gate ? $gate_sizes : $buffer_sizes}]
    set suffix [expr {$gate ? "R" : "L"}]
    set input [expr {$gate ? "CLK" : "A"}]

    # a delay buffer put in by an earlier pass is sized first
    set feeder [[[$driver findITerm $input] getNet] getFirstOutput]
    if {$feeder ne "NULL" && [string match clock_delay_* [[$feeder getInst] getName]]} {
      set delay [$feeder getInst]
      if {[balance_size $delay $error $delay_sizes R]} {
        incr changed
        continue
      }

      # a delay buffer at its largest that still holds the group back too
      # far is taken out again
      if {$error > 0} {
        set above [[$delay findITerm A] getNet]
        set below [[$delay findITerm Y] getNet]
        set term [$driver findITerm $input]
        $above setDoNotTouch 0
        $below setDoNotTouch 0
        $driver setDoNotTouch 0
        $delay setDoNotTouch 0
        $term disconnect
        [$delay findITerm A] disconnect
        odb::dbInst_destroy $delay
        odb::dbNet_destroy $below
        $term connect $above
        $above setDoNotTouch 1
        $driver setDoNotTouch 1
        incr changed
        continue
      }
    }
    if {$error > 0 || $error >= -$::env(CLOCK_DELAY_STEP)} {
      if {[balance_size $driver $error $sizes $suffix]} {
        incr changed
        continue
      }
      if {$error > 0} {
        continue
      }
    }
    if {$error < 0} {
      lassign [$driver getLocation] x y
      set name clock_delay_$::clock_delay_count
      set above [[$driver findITerm $input] getNet]
      $above setDoNotTouch 0
      $driver setDoNotTouch 0
      insert_buffer -buffer_cell $::env(CLOCK_DELAY_MASTER) -load_pins [list [$driver getName]/$input] \
        -location [list [expr {$x / $::balance_unit}] [expr {$y / $::balance_unit}]] -buffer_name $name -net_name $name
      set delay [[[$driver findITerm $input] getNet] getFirstOutput]
      [$delay getInst] setDoNotTouch 1
      $above setDoNotTouch 1
      $driver setDoNotTouch 1
      [[$driver findITerm $input] getNet] setDoNotTouch 1
      incr ::clock_delay_count
      incr changed
    }
  }
  if {!$changed} {
    break
  }
}
dict for {driver mean} $means {
  utl::info FLW 925 [format "clock: %s %s, %d registers at %.1f ps" [$driver getName] [[$driver getMaster] getName] \
    [llength [dict get $groups $driver]] $mean]
}
detailed_placement
estimate_parasitics -placement
