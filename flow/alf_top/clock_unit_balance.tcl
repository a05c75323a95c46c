# Matching the top's units to the partitions (specification, section
# Clocking, Top). Each unit of clock_trunk.tcl reaches its tap through a head
# beside its pair's tap; after the tree, the partitions' registers arrive at
# their pins' mean arrival plus the views' insertion, at SS and FF. A unit
# whose registers arrive earlier gets, between head and tap, pairs of long
# stages (the trunk's master, each driving half a trunk step of wire, out
# and back) and short stages (CLOCK_SHORT_MASTER, cell-dominated). The two
# differ in their SS/FF ratio, so a count of each meets both corners. The
# first pass solves the counts from CLOCK_STAGE_FIGURES; each later pass
# measures what the stages gave and adds shorts where a unit is still early
# by more than half a short stage, and the fine passes swap a late unit's
# shorts to a faster threshold voltage one at a time. A unit later than the
# partitions with no short left is reported and left.
source [file join [file dirname [info script]] .. clock_cells.tcl]

proc unit_target {} {
  set target {}
  foreach scene {slow fast} lib [list $::env(TOP_STRIPE_SLOW_LIB) $::env(TOP_STRIPE_FAST_LIB)] {
    set sum 0.0
    set pins [get_cells -filter "ref_name == alf_stripe" *]
    foreach inst $pins {
      set arrival [scene_arrival $scene [get_full_name $inst]/core_clk]
      if {$arrival eq ""} {
        error "clock: no core_clk arrival at [get_full_name $inst]"
      }
      set sum [expr {$sum + $arrival}]
    }
    lappend target [expr {$sum / [llength $pins] + [view_insertion $lib]}]
  }
  return $target
}

# mean arrival of a unit's registers at SS and FF, from up to 96 of them
# spread over the unit
proc unit_means {tap} {
  set registers [group_registers $tap]
  if {![llength $registers]} {
    error "clock: no register below [$tap getName]"
  }
  set step [expr {max(1, [llength $registers] / 96)}]
  set means {}
  foreach scene {slow fast} {
    set sum 0.0
    set count 0
    for {set index 0} {$index < [llength $registers]} {incr index $step} {
      set arrival [scene_arrival $scene [lindex $registers $index]]
      if {$arrival eq ""} {
        error "clock: no arrival at [lindex $registers $index]"
      }
      set sum [expr {$sum + $arrival}]
      incr count
    }
    lappend means [expr {$sum / $count}]
  }
  return $means
}

# the counts of long pairs and shorts whose delays leave the least error at
# the worse corner
proc unit_counts {need pair short} {
  lassign $need need_ss need_ff
  set best ""
  for {set pairs 0} {$pairs <= 8} {incr pairs} {
    for {set shorts 0} {$shorts <= 16} {incr shorts} {
      set error [expr {max(abs($need_ss - $pairs * [lindex $pair 0] - $shorts * [lindex $short 0]), \
        abs($need_ff - $pairs * [lindex $pair 1] - $shorts * [lindex $short 1]))}]
      if {$best eq "" || $error < [lindex $best 2]} {
        set best [list $pairs $shorts $error]
      }
    }
  }
  return $best
}

# stages ahead of a tap: the shorts beside it, then the long pairs, whose
# first buffer stands at the tap and the second half a step away
proc unit_stages {tap pairs shorts} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  lassign [point_of [$tap findITerm A]] x y
  set half [expr {$::env(CLOCK_TRUNK_STEP) / 2.0}]
  set side [expr {$x + $half < [$die xMax] / $::unit - 2.0 ? 1.0 : -1.0}]
  set name [regsub {^clock_unit_} [$tap getName] {}]
  set load [$tap getName]/A
  set added {}
  # the tap and its input net are held from the repairs; they are freed
  # while the stages go in, and held again after
  set input [[$tap findITerm A] getNet]
  $input setDoNotTouch 0
  $tap setDoNotTouch 0
  for {set stage 1} {$stage <= $shorts} {incr stage} {
    set index [incr ::unit_stage_index]
    set inst [add_buffer $::env(CLOCK_SHORT_MASTER) clock_short_${name}_${stage}_$index [list $load] \
      [expr {$x - $side * $stage * $::env(CLOCK_SHORT_PITCH)}] $y]
    lappend added $inst
    set load [$inst getName]/A
  }
  for {set pair 1} {$pair <= $pairs} {incr pair} {
    set index [incr ::unit_stage_index]
    set far [add_buffer $::env(CLOCK_TRUNK_MASTER) clock_long_${name}_${pair}b_$index [list $load] [expr {$x + $side * $half}] $y]
    set near [add_buffer $::env(CLOCK_TRUNK_MASTER) clock_long_${name}_${pair}a_$index [list [$far getName]/A] $x $y]
    lappend added $far $near
    set load [$near getName]/A
  }
  [[$tap findITerm A] getNet] setDoNotTouch 1
  $tap setDoNotTouch 1
  [[[$block findInst [file dirname $load]] findITerm A] getNet] setDoNotTouch 1
  return $added
}

set ::unit_stage_index 0
proc balance_units {} {
  set figures [dict create {*}$::env(CLOCK_STAGE_FIGURES)]
  foreach key {pair short} {
    if {![dict exists $figures $key] || [llength [dict get $figures $key]] != 2} {
      error "clock: CLOCK_STAGE_FIGURES gives no SS and FF figure for $key"
    }
  }
  set pair [dict get $figures pair]
  set short [dict get $figures short]
  set taps {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match clock_unit_* [$inst getName]]} {
      lappend taps $inst
    }
  }
  if {![llength $taps]} {
    error "clock: no unit tap to balance"
  }
  for {set pass 1} {$pass <= $::env(CLOCK_UNIT_PASSES)} {incr pass} {
    set target [unit_target]
    set added {}
    foreach tap $taps {
      set means [unit_means $tap]
      set need [list [expr {[lindex $target 0] - [lindex $means 0]}] [expr {[lindex $target 1] - [lindex $means 1]}]]
      if {$pass == 1} {
        lassign [unit_counts $need $pair $short] pairs shorts
      } else {
        set pairs 0
        set shorts [expr {max(0, int(floor([lindex $need 0] / [lindex $short 0] + 0.5)))}]
      }
      utl::info FLW 936 [format "clock: pass %d, %s at %.1f / %.1f ps, %+.1f / %+.1f ps from the partitions at SS / FF; %d long pairs and %d shorts added" \
        $pass [$tap getName] {*}$means [expr {-[lindex $need 0]}] [expr {-[lindex $need 1]}] $pairs $shorts]
      lappend added {*}[unit_stages $tap $pairs $shorts]
    }
    if {![llength $added]} {
      break
    }
    detailed_placement
    set held {}
    foreach inst $added {
      $inst setPlacementStatus FIRM
      $inst setDoNotTouch 1
      set net [[$inst findITerm Y] getNet]
      $net setDoNotTouch 1
      lappend held [$net getName]
    }
    hold_net_layers M6 M7 $held
    estimate_parasitics -placement
  }

  # fine passes: a unit still later than the partitions by more than
  # CLOCK_UNIT_FINE ps at SS has one of its shorts swapped for the faster
  # threshold voltage of the same footprint, so nothing moves
  set faster [[ord::get_db] findMaster $::env(CLOCK_SHORT_FAST_MASTER)]
  if {$faster eq "NULL"} {
    error "clock: no master $::env(CLOCK_SHORT_FAST_MASTER)"
  }
  for {set pass 1} {$pass <= $::env(CLOCK_UNIT_FINE_PASSES)} {incr pass} {
    set target [unit_target]
    set swapped 0
    foreach tap $taps {
      set means [unit_means $tap]
      set late [expr {[lindex $means 0] - [lindex $target 0]}]
      if {$late <= $::env(CLOCK_UNIT_FINE)} {
        continue
      }
      set name [regsub {^clock_unit_} [$tap getName] {}]
      set shorts {}
      foreach inst [[ord::get_db_block] getInsts] {
        if {[string match "clock_short_${name}_*" [$inst getName]] && [[$inst getMaster] getName] eq $::env(CLOCK_SHORT_MASTER)} {
          lappend shorts $inst
        }
      }
      if {![llength $shorts]} {
        utl::info FLW 937 [format "clock: fine pass %d, %s %+.1f ps at SS and no short left to swap" $pass [$tap getName] $late]
        continue
      }
      set short [lindex $shorts 0]
      $short setDoNotTouch 0
      $short swapMaster $faster
      $short setDoNotTouch 1
      incr swapped
      utl::info FLW 937 [format "clock: fine pass %d, %s %+.1f ps at SS, one short swapped to %s" $pass [$tap getName] $late $::env(CLOCK_SHORT_FAST_MASTER)]
    }
    if {!$swapped} {
      break
    }
    estimate_parasitics -placement
  }
}
