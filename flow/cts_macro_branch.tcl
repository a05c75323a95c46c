# every memory clock pin hangs on the register tree by a chain of buffers,
# so that its lead on the registers scales between corners as the tree does
set block [ord::get_db_block]
set ::macro_unit [expr {double([$block getDbUnitsPerMicron])}]
set ::branch_step $::env(MEMORY_BRANCH_STEP)
set ::repeater_sizes {BUFx4 BUFx5 BUFx6f BUFx8 BUFx10 BUFx12f}
set ::repeater_master BUFx8_ASAP7_75t_L
set ::end_master BUFx12f_ASAP7_75t_L

if {![info exists ::macro_clock_pins] || ![llength $::macro_clock_pins]} {
  error "cts: no memory clock pins were taken off before the tree"
}

# midway between early and late arrival of the rising edge
proc rise_arrival {pin {scene slow}} {
  with_output_to_variable text [list report_arrival -scene $scene -digits 6 $pin]
  if {![regexp {\(core_clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "cts: no rising core_clk arrival at $pin"
  }
  expr {($early + $late) / 2}
}

proc centre_of {box} {
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc distance_um {ax ay bx by} {
  expr {(abs($ax - $bx) + abs($ay - $by)) / $::macro_unit}
}

proc register_mean {scene} {
  set sum 0.0
  set count 0
  foreach pin [all_registers -edge_triggered -clock_pins] {
    if {[[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} {
      continue
    }
    set sum [expr {$sum + [rise_arrival [get_full_name $pin] $scene]}]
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

# with a designed distribution the branches hang only on its memory nodes,
# so that their feeders load no net of the registers' distribution
proc memory_node_taps {} {
  set taps {}
  foreach node $::clock_memory_nodes {
    set output [$node findITerm Y]
    lassign [centre_of [$output getBBox]] x y
    lappend taps [list [$output getNet] [rise_arrival [$node getName]/Y] $x $y]
  }
  return $taps
}

proc nearest_row_point {block x y {logic_rows_only 0}} {
  set best {}
  set best_distance 1e18
  foreach row [$block getRows] {
    if {$logic_rows_only && [string match MEMORY_SITE_* [$row getName]]} {
      continue
    }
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

# fewest stages from a tap to the end buffer: the feeder and the repeaters,
# one per step of the way
proc fewest_stages {distance} {
  expr {max(1, int(ceil($distance / $::branch_step)))}
}

# the tap and stage count whose expected arrival at the end buffer's input
# lies nearest the aim; more stages than the way needs add delay, and each
# stage costs a little so that short branches win a tie
proc pick_tap {taps aim x y} {
  set best {}
  set best_cost 1e9
  foreach tap $taps {
    lassign $tap net arrival tap_x tap_y
    set least [fewest_stages [distance_um $tap_x $tap_y $x $y]]
    set stages [expr {max($least, round(($aim - $arrival) / $::stage_delay))}]
    set expected [expr {$arrival + $stages * $::stage_delay}]
    set cost [expr {abs($expected - $aim) + 2.0 * $stages}]
    if {$cost < $best_cost} {
      set best [list $tap $stages]
      set best_cost $cost
    }
  }
  return $best
}

# a branch: the end buffer at the row point nearest the pin, then the
# repeaters and the feeder, spread evenly back to the tap; a memory node of
# the distribution feeds nothing else, so there the first repeater stands a
# step away from it. The repeaters go to the logic rows, not to the buffer
# sites: a site row's rails are fed from one M5 strap, at one end of the
# channel where the pitch puts it, and two memories' end buffers with their
# repeaters in one channel dropped 1.25% of VDD at its far end.
proc hang_branch {name tap stages x y} {
  set block [ord::get_db_block]
  lassign $tap net arrival tap_x tap_y
  set term [[$block findInst $name] findITerm clk]
  $term connect $net
  set cells {}
  insert_buffer -buffer_cell $::end_master -load_pins [list $name/clk] \
    -location [list [expr {$x / $::macro_unit}] [expr {$y / $::macro_unit}]] \
    -buffer_name macro_clock_end_$::branch_count -net_name macro_clock_end_$::branch_count
  set end [[[$term getNet] getFirstOutput] getInst]
  set load [$end findITerm A]
  for {set stage $stages} {$stage >= 1} {incr stage -1} {
    set share [expr {[info exists ::clock_memory_nodes] ? double($stage) / ($stages + 1) : ($stage - 1.0) / $stages}]
    lassign [nearest_row_point $block [expr {$tap_x + $share * ($x - $tap_x)}] \
      [expr {$tap_y + $share * ($y - $tap_y)}] 1] px py
    insert_buffer -buffer_cell $::repeater_master -load_pins [list [[$load getInst] getName]/A] \
      -location [list [expr {$px / $::macro_unit}] [expr {$py / $::macro_unit}]] \
      -buffer_name macro_clock_feed_$::repeater_count \
      -net_name macro_clock_feed_$::repeater_count
    incr ::repeater_count
    set cell [[[$load getNet] getFirstOutput] getInst]
    set cells [linsert $cells 0 $cell]
    set load [$cell findITerm A]
  }
  incr ::branch_count
  list $name $end $cells
}

# takes a branch off again, leaving the memory's clock pin unconnected
proc drop_branch {branch} {
  lassign $branch name end cells
  foreach inst [concat $cells [list $end]] {
    set output [[$inst findITerm Y] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
  }
  set term [[[ord::get_db_block] findInst $name] findITerm clk]
  if {[$term getNet] ne "NULL"} {
    $term disconnect
  }
}

proc pin_of {name} {
  set term [[[ord::get_db_block] findInst $name] findITerm clk]
  centre_of [$term getBBox]
}

proc build_branches {taps aims} {
  set branches {}
  foreach name $::macro_clock_pins {
    lassign [pin_of $name] pin_x pin_y
    lassign [nearest_row_point [ord::get_db_block] $pin_x $pin_y] x y
    set aim [expr {[dict get $aims $name] - [dict get $::end_delays $name] - [dict get $::biases $name]}]
    lassign [pick_tap $taps $aim $x $y] tap stages
    lappend branches [hang_branch $name $tap $stages $x $y]
  }
  detailed_placement
  estimate_parasitics -placement
  return $branches
}

# the repeaters' mean stage delay and each end stage at SS, as built
proc fit_stages {branches} {
  set sum 0.0
  set count 0
  foreach branch $branches {
    lassign $branch name end cells
    set first [rise_arrival [[lindex $cells 0] getName]/A]
    set at_end [rise_arrival [$end getName]/A]
    set sum [expr {$sum + $at_end - $first}]
    incr count [llength $cells]
    dict set ::end_delays $name [expr {[rise_arrival $name/clk] - $at_end}]
  }
  set ::stage_delay [expr {max(5.0, $sum / $count)}]
}

# the tap and stage count leave misses of up to half a stage; the repeaters'
# sizes take up the rest, one cell of a branch a pass
proc tune_branches {branches aims} {
  set db [ord::get_db]
  for {set pass 0} {$pass < 24} {incr pass} {
    set changed 0
    set misses {}
    foreach branch $branches {
      lassign $branch name end cells
      set error [expr {[rise_arrival $name/clk] - [dict get $aims $name]}]
      lappend misses [format %.0f $error]
      if {abs($error) <= 3.0} {
        continue
      }
      set cell [lindex $cells [expr {$pass % [llength $cells]}]]
      set size [regsub {_ASAP7_75t_L$} [[$cell getMaster] getName] {}]
      set index [expr {[lsearch -exact $::repeater_sizes $size] + ($error > 0 ? 1 : -1)}]
      if {$index >= 0 && $index < [llength $::repeater_sizes]} {
        $cell swapMaster [$db findMaster [lindex $::repeater_sizes $index]_ASAP7_75t_L]
        incr changed
      }
    }
    if {!$changed} {
      break
    }
    estimate_parasitics -placement
  }
  utl::info FLW 913 "cts: misses after $pass passes $misses"
  foreach branch $branches error $misses {
    set name [lindex $branch 0]
    dict set ::biases $name [expr {[dict get $::biases $name] + 0.8 * $error}]
  }
}

# worst hold and setup slack over a memory's inputs other than its clock,
# and worst setup slack of the paths from its outputs
proc memory_slacks {name} {
  set hold 1e9
  set setup 1e9
  set read 1e9
  foreach pin [get_pins -of_objects [get_cells $name]] {
    if {[string match */clk [get_full_name $pin]]} {
      continue
    }
    if {[get_property $pin direction] eq "output"} {
      set read [expr {min($read, [get_property $pin slack_max])}]
    } else {
      set hold [expr {min($hold, [get_property $pin slack_min])}]
      set setup [expr {min($setup, [get_property $pin slack_max])}]
    }
  }
  list $hold $setup $read
}

set_propagated_clock [all_clocks]
estimate_parasitics -placement
set ::branch_count 0
set ::repeater_count 0
set ::stage_delay 35.0
set ::end_delays {}
set ::biases {}
foreach name $::macro_clock_pins {
  dict set ::end_delays $name 60.0
  dict set ::biases $name 0.0
}

# first round: every memory aimed MACRO_CLOCK_LEAD ps ahead at SS. Each
# later round aims each memory at the lead at FF that leaves MEMORY_HOLD_AIM
# ps of hold at its worst input, taken to SS by the tree's ratio between
# corners, within MEMORY_SETUP_RESERVE ps of setup both into the memory and
# from it. Each round builds the branches anew and learns each one's miss.
set register_slow [register_mean slow]
set aims {}
foreach name $::macro_clock_pins {
  dict set aims $name [expr {$register_slow - $::env(MACRO_CLOCK_LEAD)}]
}
set reserve $::env(MEMORY_SETUP_RESERVE)
set rounds 4
for {set round 0} {$round < $rounds} {incr round} {
  if {$round} {
    foreach branch $branches {
      drop_branch $branch
    }
    estimate_parasitics -placement
  }
  if {[info exists ::clock_memory_nodes]} {
    set taps [memory_node_taps]
  } else {
    set taps [tree_taps $tree]
  }
  set branches [build_branches $taps $aims]
  tune_branches $branches $aims
  fit_stages $branches
  if {$round == $rounds - 1} {
    break
  }
  set register_slow [register_mean slow]
  set register_fast [register_mean fast]
  set ratio [expr {$register_slow / $register_fast}]
  foreach branch $branches {
    set name [lindex $branch 0]
    set lead_slow [expr {$register_slow - [rise_arrival $name/clk slow]}]
    set lead_fast [expr {$register_fast - [rise_arrival $name/clk fast]}]
    lassign [memory_slacks $name] hold setup read
    set want_fast [expr {$lead_fast + $::env(MEMORY_HOLD_AIM) - $hold}]
    set want_slow [expr {$lead_slow + $ratio * ($want_fast - $lead_fast)}]
    set cap_slow [expr {$lead_slow + $setup - $reserve}]
    set floor_slow [expr {$lead_slow - $read + $reserve}]
    set lead [expr {max($floor_slow, min($want_slow, $cap_slow))}]
    set aim [expr {$register_slow - $lead}]
    if {$round} {
      set aim [expr {([dict get $aims $name] + $aim) / 2}]
    }
    dict set aims $name $aim
    utl::info FLW 916 [format "cts: round %d, %s lead %.1f ps SS %.1f ps FF, hold %.1f ps, setup in %.1f out %.1f ps, next lead %.1f ps SS" \
      $round $name $lead_slow $lead_fast $hold $setup $read [expr {$register_slow - $aim}]]
  }
  utl::info FLW 915 [format "cts: round %d, repeater stage %.1f ps at SS" $round $::stage_delay]
}
detailed_placement
estimate_parasitics -placement

# the end nets run up to 112 um down the pin channels to the band's clock
# pins; the global router takes them down M3, which the estimates after it
# price far slower than the routed wire, so they are held to M5 and M6
set end_nets {}
foreach branch $branches {
  lappend end_nets [[[[lindex $branch 1] findITerm Y] getNet] getName]
}
source $::env(NET_LAYERS_TCL)
hold_net_layers M5 M6 $end_nets

set register_slow [register_mean slow]
set register_fast [register_mean fast]
foreach branch $branches {
  lassign $branch name end cells
  set lead_slow [expr {$register_slow - [rise_arrival $name/clk slow]}]
  set lead_fast [expr {$register_fast - [rise_arrival $name/clk fast]}]
  lassign [memory_slacks $name] hold setup read
  utl::info FLW 912 [format "cts: %s %d stages, %.1f ps ahead at SS and %.1f ps at FF, hold %.1f ps, setup in %.1f out %.1f ps" \
    $name [expr {[llength $cells] + 1}] $lead_slow $lead_fast $hold $setup $read]
}
