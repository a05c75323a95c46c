# spare cells in clusters on the plan's grid, placed on free sites and fixed,
# ahead of the scan stitch so that the spare flops join the chains and the
# scan_en tree; the combinational spares and their ties are dont_touch, the
# flops stay free for the tree builder
source $::env(SPARE_PLAN)
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set ::spare_dbu $dbu

# the clock a flop's pin reaches through buffers, inverters and clock gates
proc spare_clock_port {net} {
  for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

# occupied spans of each row: fixed cells, blockages and spares already placed
set ::spare_rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend ::spare_rows [list [$box yMin] [$box yMax] [$box xMin] [$box xMax] [$row getOrient] [[$row getSite] getWidth] $row]
}
set ::spare_rows [lsort -integer -index 0 $::spare_rows]
set ::spare_taken [dict create]

proc spare_occupy {y0 y1 x0 x1} {
  foreach row $::spare_rows {
    lassign $row ry0 ry1
    if {$ry1 > $y0 && $ry0 < $y1} {
      dict lappend ::spare_taken $ry0 [list $x0 $x1]
    }
  }
}

foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] in {FIRM LOCKED FIXED COVER}} {
    set box [$inst getBBox]
    spare_occupy [$box yMin] [$box yMax] [$box xMin] [$box xMax]
  }
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  spare_occupy [$box yMin] [$box yMax] [$box xMin] [$box xMax]
}

proc spare_free {row_y x0 x1} {
  if {![dict exists $::spare_taken $row_y]} {
    return 1
  }
  foreach span [dict get $::spare_taken $row_y] {
    lassign $span s0 s1
    if {$x1 > $s0 && $x0 < $s1} {
      return 0
    }
  }
  return 1
}

# a run of cells where it lands nearest the point, rows tried outwards from
# y until the row distance alone exceeds the best place found
proc spare_place_run {masters x y} {
  set order [lsort -real -index 1 [lmap row $::spare_rows {
    list $row [expr {abs(([lindex $row 0] + [lindex $row 1]) / 2.0 - $y)}]
  }]]
  set width 0
  foreach master $masters {
    incr width [$master getWidth]
  }
  set best {}
  set best_cost 0
  foreach item $order {
    lassign $item row row_distance
    if {[llength $best] && $row_distance >= $best_cost} {
      break
    }
    lassign $row ry0 ry1 rx0 rx1 orient site
    set start [expr {$rx0 + (($x - $width / 2 - $rx0) / $site) * $site}]
    for {set step 0} {$step < 800} {incr step} {
      if {[llength $best] && $row_distance + $step * $site >= $best_cost} {
        break
      }
      foreach candidate [list [expr {$start + $step * $site}] [expr {$start - $step * $site}]] {
        set end [expr {$candidate + $width}]
        if {$candidate < $rx0 || $end > $rx1} {
          continue
        }
        set clear 1
        set left $candidate
        foreach master $masters {
          set right [expr {$left + [$master getWidth]}]
          if {![spare_free $ry0 $left $right]} {
            set clear 0
            break
          }
          set left $right
        }
        set cost [expr {$row_distance + abs($candidate + $width / 2 - $x)}]
        if {$clear && (![llength $best] || $cost < $best_cost)} {
          set best [list $candidate $ry0 $ry1 $end $orient]
          set best_cost $cost
        }
      }
    }
  }
  if {![llength $best]} {
    error "spares: no free run of [expr {$width / double($::spare_dbu)}] um near $x $y"
  }
  lassign $best candidate ry0 ry1 end orient
  spare_occupy $ry0 $ry1 $candidate $end
  return [list $candidate $ry0 $orient]
}

# nets and pins the spare flops take
set clock_nets [dict create]
foreach port {core_clk fab_clk} {
  set bterm [$block findBTerm $port]
  if {$bterm ne "NULL"} {
    dict set clock_nets $port [$bterm getNet]
  }
}
set ::enable_leaves {}
set fab_places {}
set core_places {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} {
    continue
  }
  set enable [[$inst findITerm SE] getNet]
  set box [$inst getBBox]
  set centre [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  if {$enable ne "NULL"} {
    lappend ::enable_leaves [list {*}$centre $enable]
  }
  set clock [spare_clock_port [[$inst findITerm CLK] getNet]]
  if {$clock eq "fab_clk"} {
    lappend fab_places $centre
  } elseif {$clock eq "core_clk"} {
    lappend core_places $centre
  }
}
if {![llength $::enable_leaves]} {
  error "spares: no scan flop with a scan_en net to copy"
}

proc spare_nearest_enable {x y} {
  set best ""
  set distance 0
  foreach item $::enable_leaves {
    lassign $item ex ey net
    set d [expr {abs($ex - $x) + abs($ey - $y)}]
    if {$best eq "" || $d < $distance} {
      set best $net
      set distance $d
    }
  }
  return $best
}

# the core_clk spare flops go in turn to the clusters among the level's own
# flops, so that each has a leaf of the clock tree nearby
set clusters {}
set eligible {}
foreach cluster $::spare_clusters {
  lassign $cluster index cx cy
  set nearest {}
  foreach place $core_places {
    lassign $place px py
    set d [expr {hypot($px / double($dbu) - $cx, $py / double($dbu) - $cy)}]
    if {$nearest eq "" || $d < $nearest} {
      set nearest $d
    }
  }
  if {$nearest ne "" && $nearest <= $::spare_flop_reach} {
    lappend eligible $index
  }
}
if {$::spare_flops > 0 && ![llength $eligible]} {
  error "spares: no cluster within $::spare_flop_reach um of a core_clk flop"
}
set flop_counts [dict create]
for {set flop 0} {$flop < $::spare_flops} {incr flop} {
  dict incr flop_counts [lindex $eligible [expr {$flop % [llength $eligible]}]]
}
foreach cluster $::spare_clusters {
  lassign $cluster index cx cy masters
  if {[dict exists $flop_counts $index]} {
    lappend masters {*}[lrepeat [dict get $flop_counts $index] $::spare_flop_master]
  }
  lappend clusters [list $index $cx $cy $masters]
}
utl::info FLW 991 "spares: $::spare_flops core_clk flops over [llength $eligible] of [llength $::spare_clusters] clusters, those within $::spare_flop_reach um of a core_clk flop"

# the fab_clk spare flops form a cluster of their own at the middle of the
# fab_clk flops, the output merge and FIFO
if {$::spare_fab_flops > 0} {
  if {![llength $fab_places]} {
    error "spares: no fab_clk flop to place the fab_clk spares by"
  }
  set xs [lmap place $fab_places {lindex $place 0}]
  set ys [lmap place $fab_places {lindex $place 1}]
  set fx [expr {[tcl::mathop::+ {*}$xs] / [llength $xs] / double($dbu)}]
  set fy [expr {[tcl::mathop::+ {*}$ys] / [llength $ys] / double($dbu)}]
  lappend clusters [list fab $fx $fy [lrepeat $::spare_fab_flops $::spare_flop_master] fab_clk]
}

set placed 0
set flops 0
set ties 0
foreach cluster $clusters {
  lassign $cluster index cx cy masters clock
  if {$clock eq ""} {
    set clock core_clk
  }
  set x [expr {round($cx * $dbu)}]
  set y [expr {round($cy * $dbu)}]

  # runs of about 5 um a row, the flops apart from the gates
  set gates [lsearch -all -inline -not -exact $masters $::spare_flop_master]
  set run_masters {}
  set run {}
  set run_width 0
  foreach name [concat $gates [lsearch -all -inline -exact $masters $::spare_flop_master]] {
    set master [$db findMaster $name]
    if {$master eq "NULL"} {
      error "spares: no master $name"
    }
    if {$run_width > 5 * $dbu} {
      lappend run_masters $run
      set run {}
      set run_width 0
    }
    lappend run $master
    incr run_width [$master getWidth]
  }
  set tie_master [$db findMaster TIELOx1_ASAP7_75t_R]

  set count 0
  set cells {}
  foreach run [concat $run_masters [list $run]] {
    if {![llength $run]} {
      continue
    }
    lassign [spare_place_run $run $x $y] left bottom orient
    foreach master $run {
      set inst [odb::dbInst_create $block $master "spare_${index}_$count"]
      $inst setOrient $orient
      $inst setLocation $left $bottom
      $inst setPlacementStatus FIRM
      incr left [$master getWidth]
      lappend cells $inst
      incr count
    }
  }

  # inputs tied low, a tie cell for every few inputs, next to the run
  set inputs {}
  foreach inst $cells {
    foreach term [$inst getITerms] {
      if {![$term isInputSignal]} {
        continue
      }
      set pin [[$term getMTerm] getName]
      if {[string match SDFH* [[$inst getMaster] getName]]} {
        switch $pin {
          D { lappend inputs $term }
          CLK { $term connect [dict get $clock_nets $clock] }
          SE {
            set box [$inst getBBox]
            $term connect [spare_nearest_enable [$box xMin] [$box yMin]]
          }
        }
      } else {
        lappend inputs $term
      }
    }
  }
  set tie_count 0
  for {set first 0} {$first < [llength $inputs]} {incr first $::spare_tie_loads} {
    set group [lrange $inputs $first [expr {$first + $::spare_tie_loads - 1}]]
    lassign [spare_place_run [list $tie_master] $x $y] left bottom orient
    set tie [odb::dbInst_create $block $tie_master "spare_${index}_tie_$tie_count"]
    $tie setOrient $orient
    $tie setLocation $left $bottom
    $tie setPlacementStatus FIRM
    set net [odb::dbNet_create $block "spare_tie_${index}_$tie_count"]
    [$tie findITerm L] connect $net
    foreach term $group {
      $term connect $net
    }
    $tie setDoNotTouch 1
    $net setDoNotTouch 1
    incr tie_count
    incr ties
  }
  foreach inst $cells {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      incr flops
    } else {
      $inst setDoNotTouch 1
    }
  }
  incr placed $count
}
utl::info FLW 990 "spares: $placed cells in [llength $clusters] clusters, $flops of them flops, with $ties tie cells"

# where each spare was put, for the checks after every later stage
set handle [open [file rootname $::env(SPARE_PLAN)].placed w]
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} {
    lassign [$inst getLocation] x y
    puts $handle "[$inst getName] [[$inst getMaster] getName] [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]"
  }
}
close $handle
